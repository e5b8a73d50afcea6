import argparse
import os
import re
import shlex
import statistics
import subprocess
import sys
import textwrap
import time

CORNER_NAMES = {"slow": "SS", "fast": "FF", "typical": "TT"}
KINDS = (("logic", "synthesized logic"), ("clock", "clock tree"), ("hold", "hold buffers"),
         ("repair", "other repair"), ("tap", "taps"), ("fill", "fill"), ("macro", "macros"))
HOLD_CLASSES = (("scan", "scan hop"), ("spine", "spine pin"), ("sram", "SRAM pin"), ("port", "port"),
                ("other", "other"))
TREE_CLASSES = (("spine", "spine"), ("read_back", "read-back and counters"), ("sram", "SRAM"), ("port", "port"),
                ("scan", "scan"), ("clock_enable", "clock enable"), ("reset", "reset"), ("other", "other"))
LENGTH_BINS = (50, 100, 200, 400, 800)
HISTOGRAM_SCENE = "shift_fast"
HISTOGRAM_TOP = 40
NEAR_MARGIN = 3.0               # ps above the margin that the estimates cannot tell from it
HOLD_NAME = re.compile(r"hold\d+$")


class CheckError(Exception):
    pass


# PARASITICS WITHOUT THE HOLD BUFFERS
# A copy of the extraction without every net that touches a hold buffer.
# Those nets are joined when the buffers go, and are estimated instead.
def drop_hold_nets(source, target):
    names = {}
    kept = dropped = 0
    block = None
    with open(source) as inp, open(target + ".new", "w") as out:
        for line in inp:
            if block is not None:
                block.append(line)
                words = line.split()
                if words and words[0] == "*I" and len(words) > 1:
                    instance = words[1].rsplit(":", 1)[0]
                    if HOLD_NAME.match(names.get(instance, instance)):
                        touched = True
                if line.startswith("*END"):
                    if touched:
                        dropped += 1
                    else:
                        out.writelines(block)
                        kept += 1
                    block = None
                continue
            if line.startswith("*D_NET"):
                block = [line]
                touched = False
                continue
            match = re.match(r"(\*\d+)\s+(\S+)\s*$", line)
            if match:
                names[match.group(1)] = match.group(2)
            out.write(line)
    if block is not None:
        raise CheckError(f"{source}: the last net has no *END")
    if not kept:
        raise CheckError(f"{source}: no nets read")
    os.replace(target + ".new", target)
    return kept, dropped


# SESSIONS
def start_session(arguments, level, environment):
    data = os.path.join(arguments.work, f"{level}.data")
    log_path = os.path.join(arguments.work, f"{level}.log")
    if os.path.exists(data):
        os.remove(data)
    log = open(log_path, "w")
    process = subprocess.Popen(shlex.split(arguments.layout_tool) + [arguments.script], stdout=log,
                               stderr=subprocess.STDOUT, env=dict(os.environ, DATA=data, **environment))
    return level, process, log, log_path, data, time.monotonic()


def finish_session(arguments, session):
    level, process, log, log_path, data, start = session
    try:
        status = process.wait(timeout=max(1.0, arguments.timeout - (time.monotonic() - start)))
    except subprocess.TimeoutExpired:
        process.kill()
        process.wait()
        raise CheckError(f"{level}: the session took over {arguments.timeout:.0f} s ({log_path})")
    finally:
        log.close()
    if status != 0 or not os.path.isfile(data):
        raise CheckError(f"{level}: the session failed (exit {status}, {log_path})")
    return data, time.monotonic() - start


def slack_list(text, scenes, path, number):
    values = text.split(",")
    if len(values) != len(scenes):
        raise CheckError(f"{path}:{number}: {len(values)} slacks for {len(scenes)} scenes")
    try:
        return [None if value == "-" else float(value) for value in values]
    except ValueError:
        raise CheckError(f"{path}:{number}: cannot read the slacks {text!r}")


def read_data(path):
    data = {"kinds": {}, "worst": {}, "chains": [], "hops": [], "trees": [], "margins": {}}
    ended = False
    with open(path) as file:
        for number, line in enumerate(file, 1):
            line = line.rstrip("\n")
            words = line.split("\t") if "\t" in line else line.split()
            if ended or not words:
                raise CheckError(f"{path}:{number}: cannot read {line!r}")
            tag = words[0]
            try:
                if tag == "level" and len(words) == 2:
                    data["level"] = words[1]
                elif tag == "margin" and len(words) == 3 and words[1] in dict(HOLD_CLASSES):
                    data["margins"][words[1]] = float(words[2])
                elif tag in ("tiles", "kept", "restructured") and len(words) == 2:
                    data[tag] = int(words[1])
                elif tag == "scenes" and len(words) > 1:
                    data["scenes"] = words[1:]
                elif tag == "kind" and len(words) == 3:
                    data["kinds"][words[1]] = int(words[2])
                elif tag == "worst" and len(words) == 4:
                    data["worst"][(words[1], words[2])] = float(words[3])
                elif tag == "chain" and len(words) == 9:
                    scenes = data["scenes"]
                    data["chains"].append({
                        "name": words[1], "buffers": int(words[2]), "class": words[3],
                        "extracted": slack_list(words[4], scenes, path, number),
                        "estimated": slack_list(words[5], scenes, path, number),
                        "unpadded": slack_list(words[6], scenes, path, number),
                        "source": words[7], "end": words[8]})
                elif tag == "hop" and len(words) == 6:
                    data["hops"].append({
                        "class": words[1], "padded": words[2] == "1",
                        "extracted": None if words[3] == "-" else float(words[3]),
                        "unpadded": None if words[4] == "-" else float(words[4])})
                elif tag == "tree" and len(words) == 7:
                    data["trees"].append({"class": words[1], "repeaters": int(words[2]), "holds": int(words[3]),
                                          "length": float(words[4]), "loads": int(words[5]), "source": words[6]})
                elif tag == "end" and len(words) == 1:
                    ended = True
                else:
                    raise CheckError(f"{path}:{number}: cannot read {line!r}")
            except (ValueError, KeyError):
                raise CheckError(f"{path}:{number}: cannot read {line!r}")
    if not ended:
        raise CheckError(f"{path}: the data ends early")
    for name in ("level", "scenes", "kept", "restructured"):
        if name not in data:
            raise CheckError(f"{path}: no {name}")
    for name, label in HOLD_CLASSES:
        if name not in data["margins"]:
            raise CheckError(f"{path}: no hold margin for {label}")
    for kind, _ in KINDS:
        if kind not in data["kinds"]:
            raise CheckError(f"{path}: no count of {kind} cells")
    if HISTOGRAM_SCENE not in data["scenes"]:
        raise CheckError(f"{path}: no scene {HISTOGRAM_SCENE}")
    return data


# CONSISTENCY
def check_level(data, level):
    kinds = data["kinds"]
    chained = sum(chain["buffers"] for chain in data["chains"])
    if chained != kinds["hold"]:
        raise CheckError(f"{level}: the hold chains hold {chained} buffers, the layout {kinds['hold']}")
    treed = sum(tree["repeaters"] for tree in data["trees"]) + data["restructured"]
    if treed != kinds["repair"]:
        raise CheckError(f"{level}: the repeater trees and restructured cells count {treed}, "
                         f"the layout {kinds['repair']} other repair cells")
    if data["kept"]:
        raise CheckError(f"{level}: {data['kept']} hold buffers were not removed, so their chains were not "
                         "timed without them")
    if kinds["hold"] and not data["chains"]:
        raise CheckError(f"{level}: no hold chain found")
    for chain in data["chains"]:
        if chain["class"] not in dict(HOLD_CLASSES) and chain["class"] not in dict(TREE_CLASSES):
            raise CheckError(f"{level}: chain {chain['name']} has the unknown class {chain['class']}")
    for tree in data["trees"]:
        if tree["class"] not in dict(TREE_CLASSES):
            raise CheckError(f"{level}: a tree from {tree['source']} has the unknown class {tree['class']}")


def read_instance_counts(path):
    counts = {}
    names = {label: kind for kind, label in KINDS}
    with open(path) as file:
        for line in file:
            match = re.match(r"^(\w[\w ]*?)\s+([\d,]+)\s+([\d,]+)\s+([\d,]+)\s*$", line)
            if match and match.group(1) in names:
                counts[names[match.group(1)]] = tuple(int(value.replace(",", "")) for value in match.groups()[1:])
    if len(counts) != len(KINDS):
        raise CheckError(f"{path}: cannot read every kind of the instance counts")
    return counts


# TABLES
def hold_class(name):
    return name if name in dict(HOLD_CLASSES) else "other"


def misses(chain, scenes, margin):
    return [scene for scene, value in zip(scenes, chain["unpadded"]) if value is not None and value < margin]


def number(value):
    return f"{value:,}"


def kind_table(levels, tiles):
    tile, top = levels["tile"]["kinds"], levels["top"]["kinds"]
    rows = [f"{'kind':<22} {'tile':>9} {'top':>9} {'plane':>9}"]
    for kind, label in KINDS:
        plane = top[kind] - tiles if kind == "macro" else top[kind] + tiles * tile[kind]
        rows.append(f"{label:<22} {number(tile[kind]):>9} {number(top[kind]):>9} {number(plane):>9}")
    placed = {name: sum(counts[kind] for kind in ("logic", "clock", "hold", "repair"))
              for name, counts in (("tile", tile), ("top", top))}
    rows.append(f"{'logic placed':<22} {number(placed['tile']):>9} {number(placed['top']):>9} "
                f"{number(placed['top'] + tiles * placed['tile']):>9}")
    return rows


def cause_table(levels, tiles):
    def row(label, tile, top):
        return f"{label:<36} {number(tile):>9} {number(top):>9} {number(top + tiles * tile):>9}"

    def hold_sum(data, name):
        return sum(chain["buffers"] for chain in data["chains"] if hold_class(chain["class"]) == name)

    def tree_sum(data, name):
        return sum(tree["repeaters"] for tree in data["trees"] if tree["class"] == name)

    tile, top = levels["tile"], levels["top"]
    rows = [f"{'cause':<36} {'tile':>9} {'top':>9} {'plane':>9}",
            row("synthesized logic", tile["kinds"]["logic"], top["kinds"]["logic"]),
            row("clock tree", tile["kinds"]["clock"], top["kinds"]["clock"])]
    for name, label in HOLD_CLASSES:
        rows.append(row(f"hold buffers, {label}", hold_sum(tile, name), hold_sum(top, name)))
    for name, label in TREE_CLASSES:
        rows.append(row(f"repeaters, {label}", tree_sum(tile, name), tree_sum(top, name)))
    rows.append(row("restructured logic of repair", tile["restructured"], top["restructured"]))
    total = {name: sum(data["kinds"][kind] for kind in ("logic", "clock", "hold", "repair"))
             for name, data in (("tile", tile), ("top", top))}
    rows.append(row("logic placed", total["tile"], total["top"]))
    return rows


def hold_tables(levels, tiles):
    mode_rows = [f"{'level':<6} {'class':<10} {'chains':>7} {'buffers':>8} {'both':>7} {'func':>7} {'shift':>7} "
                 f"{'none':>7}"]
    corner_rows = [f"{'level':<6} {'class':<10} {'buffers':>8}"]
    slack_rows = [f"{'level':<6} {'class':<10} {'buffers':>8} {'below 0':>8} {'to margin':>10} "
                  f"{'+' + format(NEAR_MARGIN, 'g') + ' ps':>8} {'beyond':>8} {'untimed':>8}"]
    corners = [scene.split("_", 1)[1] for scene in levels["tile"]["scenes"] if scene.startswith("func_")]
    corner_rows[0] += "".join(f" {CORNER_NAMES.get(corner, corner):>7}" for corner in corners)
    corner_rows[0] += f" {'FF only':>8} {'none':>7}"
    totals = {}
    for level_name in ("tile", "top", "plane"):
        for name, label in HOLD_CLASSES:
            if level_name == "plane":
                entry = [totals[("top", name)][index] + tiles * totals[("tile", name)][index]
                         for index in range(len(totals[("top", name)]))]
            else:
                data = levels[level_name]
                scenes, margin = data["scenes"], data["margins"][name]
                chains = [chain for chain in data["chains"] if hold_class(chain["class"]) == name]
                entry = [len(chains), sum(chain["buffers"] for chain in chains)]
                modes = {"both": 0, "func": 0, "shift": 0, "none": 0}
                by_corner = dict.fromkeys(corners, 0)
                fast_only = none = 0
                bands = [0, 0, 0, 0, 0]
                for chain in chains:
                    missed = misses(chain, scenes, margin)
                    func = any(scene.startswith("func_") for scene in missed)
                    shift = any(scene.startswith("shift_") for scene in missed)
                    modes["both" if func and shift else "func" if func else "shift" if shift else "none"] += \
                        chain["buffers"]
                    missed_corners = {scene.split("_", 1)[1] for scene in missed}
                    for corner in missed_corners:
                        by_corner[corner] += chain["buffers"]
                    if missed_corners == {"fast"}:
                        fast_only += chain["buffers"]
                    if not missed_corners:
                        none += chain["buffers"]
                    timed = [value for value in chain["unpadded"] if value is not None]
                    if not timed:
                        bands[4] += chain["buffers"]
                    else:
                        lowest = min(timed)
                        band = 0 if lowest < 0 else 1 if lowest < margin else 2 if lowest < margin + NEAR_MARGIN else 3
                        bands[band] += chain["buffers"]
                entry += [modes[key] for key in ("both", "func", "shift", "none")]
                entry += [by_corner[corner] for corner in corners] + [fast_only, none] + bands
                totals[(level_name, name)] = entry
            count = len(corners)
            if not entry[1]:
                continue
            mode_rows.append(f"{level_name:<6} {label:<10} {number(entry[0]):>7} {number(entry[1]):>8} "
                             + " ".join(f"{number(value):>7}" for value in entry[2:6]))
            corner_rows.append(f"{level_name:<6} {label:<10} {number(entry[1]):>8}"
                               + "".join(f" {number(value):>7}" for value in entry[6:6 + count])
                               + f" {number(entry[6 + count]):>8} {number(entry[7 + count]):>7}")
            bands = entry[8 + count:]
            slack_rows.append(f"{level_name:<6} {label:<10} {number(entry[1]):>8} {number(bands[0]):>8} "
                              f"{number(bands[1]):>10} {number(bands[2]):>8} {number(bands[3]):>8} "
                              f"{number(bands[4]):>8}")
    return mode_rows, corner_rows, slack_rows


def length_bin(length):
    for index, bound in enumerate(LENGTH_BINS):
        if length < bound:
            return index
    return len(LENGTH_BINS)


def repeater_table(levels, tiles):
    labels = [f"<{LENGTH_BINS[0]}"] + [f"{low}-{high}" for low, high in zip(LENGTH_BINS, LENGTH_BINS[1:])] \
        + [f">={LENGTH_BINS[-1]}"]
    rows = [f"{'level':<6} {'class':<22} {'nets':>6} {'repeaters':>10}" + "".join(f" {label:>8}" for label in labels)]
    sums = {}
    for level_name in ("tile", "top", "plane"):
        for name, label in TREE_CLASSES + (("all", "all"),):
            if level_name == "plane":
                entry = [sums[("top", name)][index] + tiles * sums[("tile", name)][index]
                         for index in range(len(sums[("top", name)]))]
            else:
                trees = [tree for tree in levels[level_name]["trees"] if name in ("all", tree["class"])]
                entry = [len(trees), sum(tree["repeaters"] for tree in trees)] + [0] * len(labels)
                for tree in trees:
                    entry[2 + length_bin(tree["length"])] += tree["repeaters"]
                sums[(level_name, name)] = entry
            if not entry[1] and name != "all":
                continue
            rows.append(f"{level_name:<6} {label:<22} {number(entry[0]):>6} {number(entry[1]):>10}"
                        + "".join(f" {number(value):>8}" for value in entry[2:]))
    return rows


def histogram(data):
    hops = data["hops"]
    classes = sorted({hop["class"] for hop in hops},
                     key=lambda name: (-sum(1 for hop in hops if hop["class"] == name), name))
    values = [hop["unpadded"] for hop in hops if hop["unpadded"] is not None]
    low = min(2 * int(min(values) // 2), 0) if values else 0
    width = 7
    rows = [f"{'':<12}" + "".join(f" {name:>{2 * width + 1}}" for name in classes),
            f"{'slack ps':<12}" + "".join(f" {'hops':>{width}} {'padded':>{width}}" for _ in classes)]

    def line(label, keep):
        text = f"{label:<12}"
        for name in classes:
            members = [hop for hop in hops if hop["class"] == name and keep(hop)]
            text += f" {len(members):>{width}} {sum(1 for hop in members if hop['padded']):>{width}}"
        return text

    for start in range(low, HISTOGRAM_TOP, 2):
        rows.append(line(f"{start} to {start + 2}", lambda hop, start=start: hop["unpadded"] is not None
                         and start <= hop["unpadded"] < start + 2))
    rows.append(line(f"{HISTOGRAM_TOP} and up", lambda hop: hop["unpadded"] is not None
                     and hop["unpadded"] >= HISTOGRAM_TOP))
    if any(hop["unpadded"] is None for hop in hops):
        rows.append(line("untimed", lambda hop: hop["unpadded"] is None))
    rows.append(line("all", lambda hop: True))
    return rows


def mode_note(levels):
    differing = 0
    for data in levels.values():
        scenes = data["scenes"]
        for chain in data["chains"]:
            for index, scene in enumerate(scenes):
                if scene.startswith("func_") and "shift_" + scene[5:] in scenes:
                    other = chain["unpadded"][scenes.index("shift_" + scene[5:])]
                    if other != chain["unpadded"][index]:
                        differing += 1
                        break
    if differing:
        return f"{differing} chains read another slack in shift mode than in func mode."
    return ("Every chain reads the same slack in both modes: besides the checks that depend on SE, the kit's scan "
            "flops check hold at D and at SI whatever SE holds, so each mode times both.")


def worst_table(levels):
    rows = [f"{'level':<6} {'scene':<14} {'extracted':>10} {'estimated':>10} {'unpadded':>10}"]
    for level_name in ("tile", "top"):
        data = levels[level_name]
        for scene in data["scenes"]:
            rows.append(f"{level_name:<6} {scene:<14} " + " ".join(
                f"{data['worst'][(kind, scene)]:10.2f}" for kind in ("extracted", "estimated", "unpadded")))
    return rows


def estimate_offset(data, scene):
    index = data["scenes"].index(scene)
    gaps = [chain["estimated"][index] - chain["extracted"][index] for chain in data["chains"]
            if chain["estimated"][index] is not None and chain["extracted"][index] is not None]
    if not gaps:
        return None
    gaps.sort()
    return statistics.median(gaps), gaps[len(gaps) // 10], gaps[(9 * len(gaps)) // 10]


def largest_trees(data, count):
    rows = [f"{'class':<22} {'repeaters':>9} {'length um':>10} {'loads':>6}  source"]
    for tree in sorted(data["trees"], key=lambda tree: -tree["repeaters"])[:count]:
        rows.append(f"{dict(TREE_CLASSES)[tree['class']]:<22} {tree['repeaters']:>9} {tree['length']:>10.1f} "
                    f"{tree['loads']:>6}  {tree['source'].replace(chr(92), '')}")
    return rows


def main():
    parser = argparse.ArgumentParser(description="Placed cells of the final layouts by kind and cause")
    parser.add_argument("--tile-settings", required=True)
    parser.add_argument("--plane-settings", required=True)
    parser.add_argument("--tile-database", required=True)
    parser.add_argument("--plane-database", required=True)
    parser.add_argument("--tile-spef", required=True)
    parser.add_argument("--plane-spef", required=True)
    parser.add_argument("--tile-lef", required=True, help="the tile's abstract, for the plane")
    parser.add_argument("--tile-views", required=True, help="folder of the tile's timing models")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast", "typical"])
    parser.add_argument("--instance-counts", help="instance counts of the same build, to compare with")
    parser.add_argument("--layout-tool", required=True, help="command of a layout session, script last")
    parser.add_argument("--script", required=True)
    parser.add_argument("--timeout", type=float, default=1800.0)
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    lines = []
    tables = []
    failed = False
    start = time.monotonic()
    try:
        if "fast" not in arguments.corners:
            raise CheckError("the corners must include fast, for the scan hop histogram")
        views = [os.path.join(arguments.tile_views, f"xbar_tile.{corner}.lib") for corner in arguments.corners]
        for path in [arguments.tile_settings, arguments.plane_settings, arguments.tile_database,
                     arguments.plane_database, arguments.tile_spef, arguments.plane_spef, arguments.tile_lef,
                     arguments.script] + views + ([arguments.instance_counts] if arguments.instance_counts else []):
            if not os.path.isfile(path):
                raise CheckError(f"missing input {path}")
        os.makedirs(arguments.work, exist_ok=True)

        # UNPADDED PARASITICS
        spefs = {}
        for level, spef in (("tile", arguments.tile_spef), ("top", arguments.plane_spef)):
            spefs[level] = os.path.join(arguments.work, f"{level}.unpadded.spef")
            kept, dropped = drop_hold_nets(spef, spefs[level])
            lines.append(f"INFO {level}: {dropped} of {kept + dropped} extracted nets touch a hold buffer "
                         "and are estimated without it")

        # SESSIONS
        corners = " ".join(arguments.corners)
        sessions = [
            start_session(arguments, "tile", {"SETTINGS": arguments.tile_settings, "CORNERS": corners,
                                              "DATABASE": arguments.tile_database, "SPEF": arguments.tile_spef,
                                              "UNPADDED_SPEF": spefs["tile"]}),
            start_session(arguments, "top", {"SETTINGS": arguments.plane_settings, "CORNERS": corners,
                                             "DATABASE": arguments.plane_database, "SPEF": arguments.plane_spef,
                                             "UNPADDED_SPEF": spefs["top"], "TILE_LEF": arguments.tile_lef,
                                             "TILE_VIEWS_DIR": arguments.tile_views})]
        levels = {}
        errors = []
        for session in sessions:
            try:
                path, seconds = finish_session(arguments, session)
                levels[session[0]] = read_data(path)
                lines.append(f"INFO {session[0]} session {seconds:.0f} s")
            except (CheckError, OSError) as error:
                errors.append(str(error))
        if errors:
            raise CheckError("; ".join(errors))
        for path in spefs.values():
            os.remove(path)
        for level in ("tile", "top"):
            if levels[level]["level"] != level:
                raise CheckError(f"the {level} session timed the {levels[level]['level']} level")
            check_level(levels[level], level)
        if levels["tile"]["scenes"] != levels["top"]["scenes"]:
            raise CheckError("the two sessions timed different scenes")
        tiles = levels["top"].get("tiles", 0)
        if not tiles:
            raise CheckError("the plane holds no tile")
        if arguments.instance_counts:
            counts = read_instance_counts(arguments.instance_counts)
            for kind, label in KINDS:
                found = (levels["tile"]["kinds"][kind], levels["top"]["kinds"][kind])
                if found != counts[kind][:2]:
                    raise CheckError(f"{label}: {found[0]} in the tile and {found[1]} in the top, the instance "
                                     f"counts give {counts[kind][0]} and {counts[kind][1]}")
            lines.append(f"INFO every kind agrees with {arguments.instance_counts}")

        # REPORT
        margins = "; ".join(
            f"{level} " + ", ".join(f"{label} {levels[level]['margins'][name]:g} ps" for name, label in HOLD_CLASSES)
            for level in ("tile", "top"))
        offsets = []
        for level in ("tile", "top"):
            offset = estimate_offset(levels[level], HISTOGRAM_SCENE)
            if offset:
                offsets.append(f"{level} {offset[0]:+.1f} ps (10th to 90th percentile {offset[1]:+.1f} to "
                               f"{offset[2]:+.1f} ps)")
        mode_rows, corner_rows, slack_rows = hold_tables(levels, tiles)
        paragraphs = [
            f"Tile {arguments.tile_database}, plane {arguments.plane_database}. The plane counts the top's own "
            f"cells and {tiles} tiles.",
            "A hold chain starts at a hold buffer that no hold buffer drives and takes every hold buffer below it. "
            "Its ends are the loads after it, through any other buffers and inverters, and its root the driver "
            "before it. Each chain is timed at its ends in each mode (func: scan_en 0, shift: scan_en 1) and "
            "corner, with the buffers on the final extraction, and with every hold buffer removed. Without them "
            "the nets that no hold buffer touched keep their extraction, and those that the removal joined are "
            "estimated from the placement at the platform's wire values, as the flow estimates them. A chain "
            "takes the class of its end that is "
            "worst without the buffers, and counts against each mode and corner in which that end misses the "
            f"flow's hold margin ({margins}).",
            "With the buffers in place and the same nets estimated, the chains' ends at FF in shift mode read "
            f"{' and '.join(offsets)} from the extraction, median first, so a chain up to {NEAR_MARGIN:g} ps "
            "above the margin cannot be told from one below it.",
            "Repeaters are the other repair cells that are buffers or inverters, in trees that hang from the net "
            "that drives them. A tree takes the class of its farthest load, or of its source where that load is a "
            "register or logic. Its length is the half-perimeter of its root driver and final loads, that of the "
            "net without repeaters.",
        ]
        tables += ["Placed cells of the final layouts by kind and cause", ""]
        for paragraph in paragraphs:
            tables += textwrap.wrap(paragraph, 110) + [""]
        tables += [
            "CELLS BY KIND", *kind_table(levels, tiles), "",
            "CELLS BY CAUSE", *cause_table(levels, tiles), "",
            "HOLD BUFFERS BY MODE (buffers of the chains that miss the margin)", *mode_rows,
            *textwrap.wrap(mode_note(levels), 110), "",
            "HOLD BUFFERS BY CORNER (buffers of the chains that miss the margin, either mode)", *corner_rows, "",
            "HOLD BUFFERS BY THE WORST SLACK OF THEIR CHAIN WITHOUT THEM (buffers)", *slack_rows,
            *textwrap.wrap("The bands are below 0 ps, from 0 ps to the margin (the margin alone), up to "
                           f"{NEAR_MARGIN:g} ps above it, and beyond that, where the final layout would not need "
                           "the chain.", 110), "",
            "REPEATERS BY NET CLASS AND LENGTH OF THE UNBUFFERED NET (repeaters, um)", *repeater_table(levels, tiles),
            "",
        ]
        for level in ("tile", "top"):
            tables += [f"SCAN HOPS OF THE {level.upper()} BY HOLD SLACK WITHOUT HOLD BUFFERS, FF, SHIFT MODE "
                       "(hops, of them padded)", *histogram(levels[level]), ""]
        tables += ["LARGEST REPEATER TREES OF THE TOP", *largest_trees(levels["top"], 12), "",
                   "WORST HOLD SLACK BY SCENE (ps)", *worst_table(levels), ""]
    except (CheckError, OSError) as error:
        lines.append(f"FAIL {error}")
        failed = True

    os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
    with open(arguments.report, "w") as report:
        report.write("\n".join(tables + lines) + "\n")
        report.write(f"{'FAIL' if failed else 'PASS'} cell breakdown, {time.monotonic() - start:.0f} s\n")
    with open(arguments.report) as report:
        sys.stdout.write(report.read())
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
