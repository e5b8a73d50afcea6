#!/usr/bin/env python3

import argparse
import collections
import csv
import os
import re
import sys


class ListingError(Exception):
    pass


def read_power(path):
    instances = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if len(fields) != 5:
                raise ListingError(f"{path}:{number}: unparsed line")
            name, master, x, y, watts = fields
            instances[name.replace("\\", "")] = (master, float(x), float(y), float(watts))
    if not instances:
        raise ListingError(f"{path}: no instances")
    return instances


def read_drops(path, net, supply, ground_net):
    drops = []
    by_instance = {}
    with open(path) as stream:
        rows = csv.reader(stream)
        if next(rows, None) is None:
            raise ListingError(f"{path}: empty")
        for row in rows:
            if len(row) != 6:
                raise ListingError(f"{path}: unparsed row {row}")
            volts = float(row[5])
            drop = volts if net == ground_net else supply - volts
            drops.append((drop, float(row[3]), float(row[4])))
            name = row[0].replace("\\", "")
            if name not in by_instance or drop > by_instance[name][0]:
                by_instance[name] = (drop, float(row[3]), float(row[4]))
    if not drops:
        raise ListingError(f"{path}: no nodes")
    return drops, by_instance


# REGIONS
# Nodes are binned in squares; the worst squares, each at least two squares
# from a worse one, are the regions. Each lists what draws current there, by
# the place of the cell's supply node in the map.
def regions(drops, by_instance, instances, size, count, supply):
    worst = collections.defaultdict(float)
    for drop, x, y in drops:
        key = (int(x // size), int(y // size))
        worst[key] = max(worst[key], drop)
    members = collections.defaultdict(list)
    for name, (master, _, _, watts) in instances.items():
        if name in by_instance:
            _, x, y = by_instance[name]
            members[(int(x // size), int(y // size))].append((watts, name, master))
    chosen = []
    for key, drop in sorted(worst.items(), key=lambda item: -item[1]):
        if any(abs(key[0] - other[0]) <= 2 and abs(key[1] - other[1]) <= 2 for other, _ in chosen):
            continue
        chosen.append((key, drop))
        if len(chosen) == count:
            break
    lines = []
    for (column, row), drop in chosen:
        cells = sorted(members[(column, row)], reverse=True)
        watts = sum(cell[0] for cell in cells)
        kinds = collections.Counter(cell[2].split("_ASAP7")[0] for cell in cells)
        lines.append(f"  {1e3 * drop:6.2f} mV {100 * drop / supply:6.3f}%  x {column * size:5.0f}-{(column + 1) * size:<5.0f}"
                     f" y {row * size:5.0f}-{(row + 1) * size:<5.0f} {len(cells):4d} cells {1e3 * watts:7.3f} mW"
                     f" {1e3 * watts / supply:6.2f} mA")
        lines.append("      most: " + ", ".join(f"{name} ({master.split('_ASAP7')[0]}, {1e6 * w:.0f} uW)"
                                         for w, name, master in cells[:3]))
        lines.append("      kinds: " + ", ".join(f"{kind} {number}" for kind, number in kinds.most_common(4)))
    return lines


# GROUPS
# Named groups of cells, by instance name, with their worst drop and the
# current that they draw together.
GROUPS = {
    "plane": [("SRAM supply pins", r"^g_input\[\d\]\.u_sram\.u_macro$"),
              ("SRAM clock buffers", r"^clkbuf_g_input_\d__u_sram_u_macro$"),
              ("clock trunk and taps", r"^clock_(trunk|tap)_\d+$"),
              ("register tree buffers", r"^clkbuf_(?!g_input)"),
              ("ingress and schedulers", r"^g_input\[\d\]\.(?!u_sram)"),
              ("repair buffers", r"^(rebuffer|hold|input|output|max_length|load_slew)\d")],
    "tile": [("capture band", r"^u_capture\."),
             ("clock gates", r"\.u_icg$"),
             ("clock buffers", r"^clkbuf_"),
             ("beat registers", r"^g_buffer\[\d\]\.u_storage\..*beat\["),
             ("output registers", r"^u_output\."),
             ("repair buffers", r"^(rebuffer|hold|input|output|load_slew|remap)\d")],
}


def groups(level, drops_by_instance, instances, supply):
    lines = []
    for title, pattern in GROUPS.get(level, []):
        expression = re.compile(pattern)
        members = [name for name in instances if expression.search(name)]
        if not members:
            raise ListingError(f"{level}: no cell matches the group {title}")
        worst = max((drops_by_instance.get(name, (0.0, None))[0], name) for name in members)
        watts = sum(instances[name][3] for name in members)
        lines.append(f"  {title:<24} {len(members):6d} cells {1e3 * watts:8.3f} mW {1e3 * watts / supply:7.2f} mA,"
                     f" worst {1e3 * worst[0]:5.2f} mV ({100 * worst[0] / supply:.3f}%) at {worst[1]}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True, help="the IR maps' work folder")
    parser.add_argument("--levels", nargs="+", default=["plane", "tile"])
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--ground-net", default="VSS")
    parser.add_argument("--supply", type=float, default=0.70)
    parser.add_argument("--square", type=float, nargs="+", default=[5.0, 3.0], help="um, one per level")
    parser.add_argument("--count", type=int, default=10)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    lines = ["Worst regions of the IR maps at the virus load, per level and rail", ""]
    failed = False
    try:
        for level, size in zip(arguments.levels, arguments.square):
            instances = read_power(os.path.join(arguments.work, f"{level}.power.txt"))
            for net in arguments.nets:
                drops, by_instance = read_drops(os.path.join(arguments.work, f"{level}.{net}.voltage.csv"), net,
                                                arguments.supply, arguments.ground_net)
                lines.append(f"{level} {net}, squares of {size:g} um:")
                lines += regions(drops, by_instance, instances, size, arguments.count, arguments.supply)
                lines.append(f"{level} {net}, by group:")
                lines += groups(level, by_instance, instances, arguments.supply)
                lines.append("")
    except (ListingError, OSError, ValueError) as error:
        lines.append(f"FAIL {error}")
        failed = True
    with open(arguments.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    sys.stdout.write("\n".join(lines) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
