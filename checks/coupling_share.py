"""Coupling share of the spine's nets in an extracted SPEF: for each net that
reaches a tile's spine pin, the coupling capacitance to other nets over the
net's total. The sign-off times no crosstalk, so this figure is reported, not
judged. A SPEF without spine nets, or with a line that is not read, fails."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spef", required=True)
    parser.add_argument("--pin-pattern", default=r"u_tile:sp_", help="a spine pin, as the SPEF writes it")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    names = {}
    nets = {}
    section = None
    net = None
    with open(args.spef) as spef:
        for number, line in enumerate(spef, 1):
            words = line.split()
            if not words or words[0].startswith("//"):
                continue
            if words[0] == "*NAME_MAP":
                section = "names"
                continue
            if words[0] == "*D_NET":
                net = words[1]
                nets[net] = {"total": float(words[2]), "coupling": 0.0, "spine": False}
                section = None
                continue
            if words[0] in ("*CONN", "*CAP", "*RES"):
                section = words[0]
                continue
            if words[0] == "*END":
                net = None
                section = None
                continue
            if section == "names":
                if words[0].startswith("*") and len(words) == 2:
                    names[words[0]] = words[1]
                    continue
                section = None
            if net is None:
                continue
            if section == "*CONN" and words[0] in ("*I", "*P"):
                pin = words[1]
                instance, _, pin_name = pin.rpartition(":")
                full = f"{names.get(instance, instance)}:{pin_name}"
                if re.search(args.pin_pattern, full):
                    nets[net]["spine"] = True
            elif section == "*CAP":
                if len(words) == 4:
                    nets[net]["coupling"] += float(words[3])
                elif len(words) != 3:
                    sys.exit(f"{args.spef}:{number}: unread capacitance line: {line.strip()}")
            elif section == "*RES":
                if len(words) != 4:
                    sys.exit(f"{args.spef}:{number}: unread resistance line: {line.strip()}")

    spine = [(data["coupling"] / data["total"], names.get(key, key), data) for key, data in nets.items()
             if data["spine"] and data["total"] > 0]
    if not spine:
        sys.exit(f"{args.spef}: no net reaches a pin like {args.pin_pattern}")
    spine.sort(reverse=True)
    shares = [share for share, _, _ in spine]
    median = shares[len(shares) // 2]
    with open(args.report, "w") as report:
        report.write(f"spine nets {len(spine)}, coupling share largest {100 * shares[0]:.1f}% "
                     f"({spine[0][1]}, {1000 * spine[0][2]['coupling']:.2f} of {1000 * spine[0][2]['total']:.2f} fF), "
                     f"median {100 * median:.1f}%; not timed\n")
        for share, name, data in spine[:10]:
            report.write(f"{name} {100 * share:.1f}% {1000 * data['coupling']:.2f} fF of {1000 * data['total']:.2f} fF\n")
    print(open(args.report).readline().strip())


if __name__ == "__main__":
    main()
