"""Write the crosstalk ECO's change list and goals from the estimate on its start.

Every input is a report of the start: the crosstalk check's judged endpoints
and stage deltas, the query of its spine nets and M7 wires, the track count of
the channel, the sign-off's extraction at SS and the tile's netlist.
"""

import argparse
import collections
import csv
import json
import math
import re
import sys

BIN_UM = 2.0
CORNERS = ("slow", "typical", "fast")


def fail(message):
    sys.exit(f"change list: {message}")


def rows(path, header=True):
    try:
        with open(path) as handle:
            found = list(csv.reader(handle, delimiter="\t"))
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    if header:
        if not found:
            fail(f"{path}: empty")
        names = found[0]
        return [dict(zip(names, row)) for row in found[1:] if len(row) == len(names)], len(found) - 1
    return found, len(found)


def read_free_tracks(path):
    """Free tracks per layer and 2 um bin, from the track count's PER BIN table."""
    free = collections.defaultdict(dict)
    inside = False
    for line in open(path):
        if line.startswith("PER BIN"):
            inside = True
            continue
        if inside:
            fields = line.split()
            if not fields or fields[0] == "y":
                continue
            if len(fields) != 11:
                break
            low = float(fields[0])
            free[fields[2]][int(round(low / BIN_UM))] = int(fields[10])
    if not free:
        fail(f"{path}: no PER BIN table")
    return free


def tile_pin_of(netlist):
    """For each capture register's D and SI pin, the tile port that feeds it
    through at most one input buffer, or None inside the tile."""
    text = open(netlist).read()
    ports = set(re.findall(r"^\s*input\s+(?:\[\d+:\d+\]\s+)?(\w+)\s*;", text, re.M))
    driver_of = {}
    pins_of = {}
    for cell, name, body in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        name = name.lstrip("\\")
        pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", body))
        pins_of[name] = (cell, pins)
        for pin, net in pins.items():
            if pin in ("Y", "QN", "Q"):
                driver_of[net.strip().lstrip("\\")] = (name, cell, pins)
    found = {}
    for name, (cell, pins) in pins_of.items():
        if not name.startswith("u_capture."):
            continue
        for pin in ("D", "SI"):
            net = pins.get(pin, "").strip().lstrip("\\")
            driver = driver_of.get(net)
            source = None
            if driver and driver[1].startswith("BUF") and re.match(r"input\d+$", driver[0]):
                source = driver[2].get("A", "").strip().lstrip("\\")
            elif net.split("[")[0] in ports:
                source = net
            found[f"{name}/{pin}"] = source if source and source.split("[")[0] in ports else None
    return found


def read_couplings(spef, wanted, share):
    """Partners that take at least share of a wanted net's total capacitance."""
    names = {}
    partners = {}
    current = None
    total = 0.0
    coupled = collections.defaultdict(float)
    section = None

    def finish():
        if current in wanted and total > 0:
            partners[current] = sorted(net for net, cap in coupled.items() if cap >= share * total)

    with open(spef) as handle:
        for line in handle:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                if line.startswith("*D_NET"):
                    section = None
                else:
                    fields = line.split()
                    if len(fields) == 2 and fields[0].startswith("*"):
                        names[fields[0]] = fields[1].replace("\\", "")
                    continue
            if line.startswith("*D_NET"):
                finish()
                fields = line.split()
                current = names.get(fields[1], fields[1])
                total = float(fields[2])
                coupled = collections.defaultdict(float)
                section = None
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith(("*RES", "*END", "*CONN")):
                section = None
            elif section == "cap" and current in wanted:
                fields = line.split()
                if len(fields) == 4:
                    other = fields[2].split(":")[0]
                    coupled[names.get(other, other)] += float(fields[3])
    finish()
    return partners


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--estimate", required=True, help="the crosstalk check's report folder on the start")
    parser.add_argument("--nets", required=True)
    parser.add_argument("--over-tiles", required=True)
    parser.add_argument("--segments", required=True)
    parser.add_argument("--tracks", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--out", required=True, help="the change list, as JSON")
    parser.add_argument("--tcl", required=True, help="the change list for the layout stages")
    parser.add_argument("--stage-delta", type=float, default=60.0, help="ps, the least setup stage delta of a respaced net")
    parser.add_argument("--resize-delta", type=float, default=10.0, help="ps, the least setup stage delta of a resized driver's net")
    parser.add_argument("--reserve", type=float, default=0.25, help="share of each bin's free tracks kept free")
    parser.add_argument("--neighbour-share", type=float, default=0.10)
    parser.add_argument("--near-rows", type=int, default=1)
    arguments = parser.parse_args()

    judged, _ = rows(f"{arguments.estimate}/judged.tsv")
    nets, _ = rows(arguments.nets)
    net_info = {row["net"]: row for row in nets}
    segments, _ = rows(arguments.segments)
    over_rows, _ = rows(arguments.over_tiles, header=False)
    free = read_free_tracks(arguments.tracks)

    # FAILING ENDPOINTS
    setup_failing = sorted({row["endpoint"] for row in judged
                            if row["kind"] == "setup" and row["corner"] == "slow" and float(row["judged"]) < 0})
    hold_worst = {}
    for row in judged:
        if row["kind"] == "hold" and float(row["judged"]) < 0:
            hold_worst[row["endpoint"]] = min(float(row["judged"]), hold_worst.get(row["endpoint"], 0.0))

    # STAGE NETS
    # Top nets whose stage on the estimate's worst setup paths at SS slows by
    # at least the stated delta.
    stage_delta = collections.defaultdict(float)
    for mode in ("func", "shift"):
        stages, _ = rows(f"{arguments.estimate}/{mode}.slow.stages")
        for row in stages:
            if row["kind"] == "setup" and row["class"] in ("spine", "credit"):
                stage_delta[row["net"]] = max(stage_delta[row["net"]], float(row["delta"]))
    def listed_at(least):
        return sorted((net for net, delta in stage_delta.items() if delta >= least and net in net_info),
                      key=lambda net: (-stage_delta[net], net))

    listed = listed_at(arguments.stage_delta)
    listed_for_cells = listed_at(arguments.resize_delta)

    # WIRES
    # A double-spaced wire takes one more track of its layer in every bin that
    # its channel segments span. A net is taken while every such bin keeps the
    # reserve of its free tracks; the others go to the cell step.
    by_net = collections.defaultdict(list)
    source_row = {}
    for row in segments:
        by_net[row["net"]].append((row["layer"], float(row["y_low"]), float(row["y_high"])))
        source_row[row["net"]] = int(row["source_row"])
    room = {layer: {index: math.floor(count * (1.0 - arguments.reserve)) for index, count in bins.items()}
            for layer, bins in free.items()}
    wires, to_cells = [], []
    for net in listed:
        needed = collections.Counter()
        for layer, low, high in by_net.get(net, []):
            for index in range(int(low // BIN_UM), int(math.ceil(high / BIN_UM))):
                needed[(layer, index)] += 1
        if needed and all(room.get(layer, {}).get(index, 0) >= count for (layer, index), count in needed.items()):
            for (layer, index), count in needed.items():
                room[layer][index] -= count
            wires.append(net)
        else:
            to_cells.append(net)
    fewest = {layer: min(bins.values()) for layer, bins in room.items()}
    over_tiles = sorted(row[0] for row in over_rows)

    # CELLS FOR SETUP
    # A larger driver for a listed net whose taps all lie beyond the near tile
    # rows of its chain's source, so that no near tap gets earlier.
    resize = []
    near_taps = []
    for net in listed_for_cells:
        info = net_info[net]
        taps = [int(tap) for tap in info["taps"].split(",") if tap]
        source = source_row.get(net, int(info["driver_row"] or 0))
        near = [tap for tap in taps if abs(tap - source) <= arguments.near_rows]
        if re.match(r"^(INV|BUF)", info["master"]):
            if near:
                near_taps.extend(f"{net}:{tap}" for tap in near)
            else:
                resize.append(info["driver"])
    resize = sorted(set(resize))

    # CELLS FOR HOLD
    # A delay cell beside the capturing pin: a top register or SRAM pin, or the
    # top's side of the tile pin that feeds a capture register. Paths that lie
    # inside a tile are the tile's own ECO.
    tile_pins = tile_pin_of(arguments.tile_netlist)
    hold_pins = {}
    tile_paths = {}
    for endpoint, worst in sorted(hold_worst.items()):
        match = re.match(r"^(g_tile\[\d+\]\.u_tile)/(.*)$", endpoint)
        if not match:
            hold_pins[endpoint] = worst
            continue
        port = tile_pins.get(match.group(2))
        if port:
            pin = f"{match.group(1)}/{port}"
            hold_pins[pin] = min(worst, hold_pins.get(pin, 0.0))
        else:
            tile_paths[endpoint] = worst

    # NEIGHBOURS
    neighbours = read_couplings(arguments.spef, set(wires), arguments.neighbour_share)
    neighbour_nets = sorted({other for partners in neighbours.values() for other in partners} - set(wires))

    # GOALS
    hold_cells = sum(2 if worst < -20.0 else 1 for worst in hold_pins.values())
    goals = {
        "cells_added": hold_cells + len(near_taps),
        "cells_removed": 0,
        "cells_resized": len(resize),
        "cells_moved": len(resize),
        "nets_rerouted": len(wires) + len(over_tiles) + 2 * len(resize) + 2 * hold_cells
        + 2 * len(near_taps) + len(neighbour_nets),
    }
    derivation = {
        "setup endpoints below 0 at SS": len(setup_failing),
        "hold endpoints below 0": len(hold_worst),
        "listed nets for the spacing rule (setup stage delta at least %.0f ps)" % arguments.stage_delta: len(listed),
        "listed nets for larger drivers (setup stage delta at least %.0f ps)" % arguments.resize_delta:
            len(listed_for_cells),
        "nets that take the spacing rule": len(wires),
        "listed nets left to the cell step (no tracks)": len(to_cells),
        "nets off M7 over the tiles": len(over_tiles),
        "drivers made larger (no near tap)": len(resize),
        "near taps of listed nets": len(near_taps),
        "hold pins at the top": len(hold_pins),
        "hold cells (two where the miss is over 20 ps)": hold_cells,
        "hold endpoints on paths inside a tile": len(tile_paths),
        "coupling neighbours of respaced nets (share %.0f%%)" % (100 * arguments.neighbour_share): len(neighbour_nets),
        "fewest free tracks kept per bin": fewest,
        "goals": goals,
    }
    change = {
        "wires": wires, "over_tiles": over_tiles, "resize": resize, "near_taps": sorted(near_taps),
        "hold_pins": {pin: round(worst, 3) for pin, worst in sorted(hold_pins.items())},
        "tile_paths": {pin: round(worst, 3) for pin, worst in sorted(tile_paths.items())},
        "neighbours": neighbour_nets, "to_cells": to_cells, "derivation": derivation,
        "written_by": "flow/si_change_list.py from the estimate on the ECO's start; not edited by hand",
    }
    with open(arguments.out, "w") as handle:
        json.dump(change, handle, indent=1, sort_keys=True)
        handle.write("\n")
    def tcl_list(items):
        return "{" + " ".join("{" + item + "}" for item in items) + "}"

    with open(arguments.tcl, "w") as handle:
        handle.write("# Written by flow/si_change_list.py from the estimate on the ECO's start; not edited by hand.\n")
        handle.write(f"set si_wires {tcl_list(wires)}\n")
        handle.write(f"set si_over_tiles {tcl_list(over_tiles)}\n")
        handle.write(f"set si_resize {tcl_list(resize)}\n")
        pairs = " ".join("{" + pin + "} " + f"{worst:.3f}" for pin, worst in sorted(hold_pins.items()))
        handle.write(f"set si_hold_pins {{{pairs}}}\n")
        handle.write(f"set si_near_taps {tcl_list(sorted(near_taps))}\n")
    for key, value in derivation.items():
        print(f"{key}: {value}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
