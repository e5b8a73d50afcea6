"""Write the crosstalk ECO's frozen exceptions: the start cells that the ECO
moved, each of which must be a driver that the change list makes larger."""

import argparse
import re
import sys


def components(path):
    placed = {}
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"frozen: {path}: {error.strerror}")
    section = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        sys.exit(f"frozen: {path}: no COMPONENTS section")
    for statement in section.group(1).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        match = re.match(r"^-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                         statement, re.S)
        if not match:
            sys.exit(f"frozen: {path}: unread component '{statement[:80]}'")
        name = match.group(1).replace("\\", "")
        placed[name] = (match.group(2), match.group(4), match.group(5), match.group(6))
    if not placed:
        sys.exit(f"frozen: {path}: no COMPONENTS section")
    return placed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--change-list", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    start = components(arguments.start)
    final = components(arguments.final)
    listed = set(re.search(r"^set si_resize \{(.*)\}$", open(arguments.change_list).read(), re.M).group(1)
                 .replace("{", " ").replace("}", " ").split())
    physical = re.compile(r"^(FILLER|TAPCELL|DECAP)")
    moved, removed, outside = [], [], []
    for name, (master, x, y, orient) in start.items():
        if physical.match(master):
            continue
        if name not in final:
            removed.append(name)
        elif final[name][1:] != (x, y, orient):
            moved.append(name)
            if name not in listed:
                outside.append(name)
    if removed or outside:
        sys.exit(f"frozen: {len(removed)} start cells removed, {len(outside)} moved cells not in the change list, "
                 f"such as {(removed + outside)[:3]}")
    with open(arguments.out, "w") as handle:
        handle.write("# Written by flow/si_frozen.py (build/xbar_plane_si/xbar_plane_si.frozen.toml) and copied here; "
                     "not edited by hand.\n[frozen]\nexcept = [\n")
        for name in sorted(moved):
            handle.write(f'    "{name}",\n')
        handle.write("]\n")
    print(f"frozen: {len(moved)} listed drivers moved to fit their larger size; no other start cell moved or went")
    return 0


if __name__ == "__main__":
    sys.exit(main())
