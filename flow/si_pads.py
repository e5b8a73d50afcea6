"""Write the pads of the crosstalk ECO's last cell stage from the estimate on
the stage before: every hold endpoint at the top that still judges below 0,
and every capture register of an input port and SRAM pin that judges below
the margin, with the slack that its delay cells must make up, as the change
list writes hold pins."""

import argparse
import csv
import re
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from si_change_list import tile_pin_of  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--judged", required=True)
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--limit", type=int, required=True, help="the most pads that the goals leave")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--margin", type=float, default=0.0, help="ps, kept on the endpoints of --margin-pattern")
    parser.add_argument("--margin-pattern", default="", help="regular expression of the endpoints that keep the margin")
    arguments = parser.parse_args()

    try:
        rows = list(csv.DictReader(open(arguments.judged), delimiter="\t"))
    except OSError as error:
        sys.exit(f"pads: {arguments.judged}: {error.strerror}")
    if not rows:
        sys.exit(f"pads: {arguments.judged} holds no endpoint")
    tile_pins = tile_pin_of(arguments.tile_netlist)
    pads = {}
    inside = 0
    for row in rows:
        endpoint = row["endpoint"]
        margin = arguments.margin if arguments.margin_pattern and re.search(arguments.margin_pattern, endpoint) else 0.0
        if row["kind"] != "hold" or float(row["judged"]) >= margin:
            continue
        match = re.match(r"^(g_tile\[\d+\]\.u_tile)/(.*)$", endpoint)
        if match:
            port = tile_pins.get(match.group(2))
            if not port:
                inside += 1
                continue
            endpoint = f"{match.group(1)}/{port}"
        pads[endpoint] = min(float(row["judged"]) - margin, pads.get(endpoint, 0.0))
    if len(pads) > arguments.limit:
        sys.exit(f"pads: {len(pads)} hold pins still fail, more than the {arguments.limit} that the goals leave")
    with open(arguments.tcl, "w") as handle:
        handle.write("# Written by flow/si_pads.py from the estimate on the stage before; not edited by hand.\n")
        pairs = " ".join("{" + pin + "} " + f"{worst:.3f}" for pin, worst in sorted(pads.items()))
        handle.write(f"set si_pad_pins {{{pairs}}}\n")
    print(f"pads: {len(pads)} hold pins at the top; {inside} endpoints on paths inside a tile left to the tile")
    return 0


if __name__ == "__main__":
    sys.exit(main())
