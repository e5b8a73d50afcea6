#!/usr/bin/env python3

import argparse
import re
import sys

KINDS = ("synthesized logic", "clock tree", "hold buffers", "other repair", "logic placed",
         "taps", "fill", "macros")

# Names that the layout steps give to the cells that they add.
CLOCK_NAMES = re.compile(r"^(clkbuf|clkload|clock_trunk|clock_)")
HOLD_NAMES = re.compile(r"^hold\d")
REPAIR_NAMES = re.compile(r"^(rebuffer|input|output|load_slew|remap|split|wire|max_cap|max_length|gate_buf)\d")


class CountError(Exception):
    pass


def read_components(path):
    components = []
    inside = False
    expected = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS "):
                inside = True
                expected = int(line.split()[1])
            elif line.startswith("END COMPONENTS"):
                inside = False
            elif inside and line.lstrip().startswith("- "):
                fields = line.split()
                components.append((fields[1].replace("\\", ""), fields[2]))
    if expected is None:
        raise CountError(f"{path}: no COMPONENTS section")
    if expected != len(components):
        raise CountError(f"{path}: {len(components)} components read, {expected} declared")
    return components


def count(components, macros, kinds, eco_prefix=None):
    counts = dict.fromkeys(kinds, 0)
    for name, master in components:
        if master in macros:
            counts["macros"] += 1
        elif master.startswith("TAPCELL"):
            counts["taps"] += 1
        elif master.startswith(("FILLER", "DECAP")):
            counts["fill"] += 1
        elif eco_prefix and name.startswith(eco_prefix):
            counts["ECO cells"] += 1
        elif CLOCK_NAMES.match(name):
            counts["clock tree"] += 1
        elif HOLD_NAMES.match(name):
            counts["hold buffers"] += 1
        elif REPAIR_NAMES.match(name):
            counts["other repair"] += 1
        else:
            counts["synthesized logic"] += 1
    counts["logic placed"] = sum(counts[kind] for kind in ("synthesized logic", "ECO cells", "clock tree",
                                                            "hold buffers", "other repair") if kind in counts)
    return counts


def synthesized_cells(path):
    cells = 0
    with open(path) as stream:
        for line in stream:
            if re.match(r"^\s*[A-Za-z0-9_]+_ASAP7_75t_[LRS]+L?\s", line) or re.match(r"^\s*\w+_ASAP7_\w+\s", line):
                cells += 1
    if not cells:
        raise CountError(f"{path}: no kit cells found")
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile-def", required=True)
    parser.add_argument("--plane-def", required=True)
    parser.add_argument("--tile-synth", required=True)
    parser.add_argument("--plane-synth", required=True)
    parser.add_argument("--tile-master", default="xbar_tile")
    parser.add_argument("--sram-master", default="fakeregfile_64x64")
    parser.add_argument("--eco-prefix", help="name prefix of the cells that an ECO added, counted apart")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    kinds = KINDS
    if arguments.eco_prefix:
        kinds = KINDS[:1] + ("ECO cells",) + KINDS[1:]
    try:
        tile = count(read_components(arguments.tile_def), set(), kinds)
        plane_components = read_components(arguments.plane_def)
        plane = count(plane_components, {arguments.tile_master, arguments.sram_master}, kinds, arguments.eco_prefix)
        tiles = sum(1 for _, master in plane_components if master == arguments.tile_master)
        if not tiles:
            raise CountError(f"{arguments.plane_def}: no instance of {arguments.tile_master}")
        whole = {kind: plane[kind] + tiles * tile[kind] for kind in kinds}
        whole["macros"] = plane["macros"] - tiles
        tile_synth = synthesized_cells(arguments.tile_synth)
        plane_synth = synthesized_cells(arguments.plane_synth)
    except (CountError, OSError, ValueError, IndexError) as error:
        sys.stdout.write(f"FAIL instance counts: {error}\n")
        return 1

    lines = ["Placed instances of the final layouts", "",
             f"{'kind':<20} {'tile':>9} {'top':>9} {'plane':>9}",
             f"{'synthesized cells':<20} {tile_synth:>9,} {plane_synth:>9,} {plane_synth + tiles * tile_synth:>9,}"]
    for kind in kinds:
        lines.append(f"{kind:<20} {tile[kind]:>9,} {plane[kind]:>9,} {whole[kind]:>9,}")
    placed = {level: counts["logic placed"] + counts["taps"] for level, counts in
              (("tile", tile), ("top", plane), ("plane", whole))}
    lines.append(f"{'logic and taps':<20} {placed['tile']:>9,} {placed['top']:>9,} {placed['plane']:>9,}")
    lines += ["", f"The plane counts the top's own instances and {tiles} tiles. The top's macros are its tiles "
              f"and SRAMs, the plane's its SRAMs. Fill holds filler and decap cells."]
    if arguments.eco_prefix:
        lines.append(f"ECO cells are the top's cells whose names begin with {arguments.eco_prefix}.")
    with open(arguments.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    sys.stdout.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
