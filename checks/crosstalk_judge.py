"""Judge the crosstalk timing of the plane against the flat check and the sign-off."""

import argparse
import collections
import csv
import math
import re
import sys

CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
TOLERANCE_PS = 0.5
SKEW_LIMIT_PS = 100.0
PORT_INSERTION_LIMIT_PS = 350.0
CLASSES = ["spine", "credit", "clock", "scan", "tile-internal", "other"]


class Unreadable(Exception):
    pass


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise Unreadable(f"{where}: '{text}' is no number")
    if not math.isfinite(value):
        raise Unreadable(f"{where}: '{text}' is no finite number")
    return value


def read_rows(path, columns):
    try:
        with open(path) as handle:
            rows = list(csv.reader(handle, delimiter="\t"))
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    if not rows:
        raise Unreadable(f"{path}: empty")
    for index, row in enumerate(rows, 1):
        if len(row) != columns:
            raise Unreadable(f"{path}:{index}: {len(row)} fields, not {columns}")
    return rows


def read_flat(path):
    """The flat check's worst endpoints: kind, endpoint, slack in ps."""
    found = {"setup": {}, "hold": {}}
    for index, (kind, name, slack) in enumerate(read_rows(path, 3), 1):
        if kind not in found:
            raise Unreadable(f"{path}:{index}: unknown kind '{kind}'")
        found[kind][name] = number(slack, f"{path}:{index}")
    return found


def read_crosstalk(path):
    rows = read_rows(path, 6)
    header = rows[0]
    if header != ["kind", "endpoint", "off", "on", "off_shifted", "on_shifted"]:
        raise Unreadable(f"{path}: unexpected header {header}")
    found = {"setup": {}, "hold": {}}
    for index, row in enumerate(rows[1:], 2):
        kind, name = row[:2]
        if kind not in found:
            raise Unreadable(f"{path}:{index}: unknown kind '{kind}'")
        values = [None if text == "" else number(text, f"{path}:{index}") for text in row[2:]]
        found[kind][name] = dict(zip(header[2:], values))
    return found


def read_signoff(path, scale, prefixes):
    """Endpoint slacks that a sign-off path report lists, in ps, worst kept."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    found = {}
    endpoint = None
    ends = slacks = 0
    for number_, line in enumerate(lines, 1):
        match = re.match(r"^Endpoint: (\S+)", line)
        if match:
            if endpoint is not None:
                raise Unreadable(f"{path}:{number_}: endpoint without slack before it")
            endpoint = match.group(1)
            ends += 1
            continue
        match = re.match(r"^\s+(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", line)
        if match:
            if endpoint is None:
                raise Unreadable(f"{path}:{number_}: slack without endpoint")
            slack = number(match.group(1), f"{path}:{number_}") * scale
            for prefix in prefixes:
                name = prefix + endpoint
                found[name] = min(slack, found.get(name, slack))
            endpoint = None
            slacks += 1
    if endpoint is not None or ends != slacks:
        raise Unreadable(f"{path}: {ends} endpoints and {slacks} slacks")
    return found


def read_stages(path):
    rows = read_rows(path, 6)
    if rows[0] != ["kind", "net", "class", "from", "to", "delta"]:
        raise Unreadable(f"{path}: unexpected header {rows[0]}")
    stages = []
    for index, (kind, net, net_class, source, target, delta) in enumerate(rows[1:], 2):
        if net_class not in CLASSES or kind not in ("setup", "hold"):
            raise Unreadable(f"{path}:{index}: unknown kind or class")
        stages.append((kind, net, net_class, source, target, number(delta, f"{path}:{index}")))
    return stages


def read_clock_lines(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    kept = [line for line in lines if line.startswith(("PASS ", "FAIL "))]
    for line in lines:
        if not line.startswith(("PASS ", "FAIL ", "INFO ")):
            raise Unreadable(f"{path}: unread line '{line}'")
    if not any("skew across the hierarchy" in line for line in kept):
        raise Unreadable(f"{path}: no skew verdict")
    return kept


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, help="folder of the crosstalk and flat reports")
    parser.add_argument("--signoff", help="the sign-off's folder of the plane's level")
    parser.add_argument("--no-signoff", action="store_true", help="an estimate on a layout stage, with no sign-off")
    parser.add_argument("--tile-signoff", required=True, help="the sign-off's folder of the tile")
    parser.add_argument("--tiles", type=int, default=8)
    parser.add_argument("--modes", default="func shift")
    parser.add_argument("--corners", default="slow typical fast")
    parser.add_argument("--report", required=True)
    parser.add_argument("--worst", required=True, help="TSV of judged endpoints")
    arguments = parser.parse_args()

    lines = []
    failed = False
    if arguments.no_signoff:
        lines.append("INFO an estimate on a layout stage: no sign-off slack is taken")
    elif not arguments.signoff:
        parser.error("--signoff or --no-signoff is needed")

    def verdict(passed, text):
        nonlocal failed
        failed = failed or not passed
        lines.append(("PASS " if passed else "FAIL ") + text)

    tile_prefixes = [f"g_tile[{index}].u_tile/" for index in range(arguments.tiles)]
    judged_rows = []
    largest = collections.defaultdict(lambda: None)
    try:
        for mode in arguments.modes.split():
            for corner in arguments.corners.split():
                tag = f"{mode}.{corner}"
                base = f"{arguments.dir}/{tag}"
                flat = read_flat(f"{base}.flat.endpoints")
                router_flat = read_flat(f"{base}.router_flat.endpoints")
                crosstalk = read_crosstalk(f"{base}.endpoints")
                signoff = {"setup": {}, "hold": {}}
                for kind, report in (("setup", "setup.rpt"), ("hold", "hold.rpt")):
                    if arguments.no_signoff:
                        continue
                    folder = f"timing/{mode}/{CORNERS[corner]}/{report}"
                    top = read_signoff(f"{arguments.signoff}/{folder}", 1000.0, [""])
                    tile = read_signoff(f"{arguments.tile_signoff}/{folder}", 1000.0, tile_prefixes)
                    signoff[kind] = {**tile, **top}

                # Validation: the terms-off run against the flat check in the
                # same timer, on that check's worst endpoints.
                for kind in ("setup", "hold"):
                    worst_gap = 0.0
                    where = ""
                    missing = 0
                    for name, slack in router_flat[kind].items():
                        entry = crosstalk[kind].get(name)
                        if entry is None or entry["off"] is None:
                            missing += 1
                            continue
                        gap = abs(entry["off"] - slack)
                        if gap > worst_gap:
                            worst_gap, where = gap, name
                    verdict(missing == 0 and worst_gap <= TOLERANCE_PS and len(router_flat[kind]) > 0,
                            f"{tag} {kind} terms off against flat: {len(router_flat[kind])} endpoints, "
                            f"{missing} not timed, largest difference {worst_gap:.2f} ps "
                            f"(limit {TOLERANCE_PS}) {where}")

                    # The two timers' flat slacks, reported and not judged.
                    gaps = [(slack - crosstalk[kind][name]["off"], name) for name, slack in flat[kind].items()
                            if name in crosstalk[kind] and crosstalk[kind][name]["off"] is not None]
                    apart = [gap for gap in gaps if abs(gap[0]) > TOLERANCE_PS]
                    largest_gap = max(gaps, key=lambda gap: abs(gap[0]), default=(0.0, ""))
                    lines.append(f"INFO {tag} {kind} open timer against the router's: {len(apart)} of {len(gaps)} "
                                 f"endpoints more than {TOLERANCE_PS} ps apart, largest {largest_gap[0]:+.2f} ps "
                                 f"{largest_gap[1]}")

                # Judged slack: the lowest of the two timers' flat slacks and
                # the sign-off's, where each lists the endpoint, plus its delta.
                for kind in ("setup", "hold"):
                    worst = None
                    failing = 0
                    for name, entry in crosstalk[kind].items():
                        if None in entry.values():
                            continue
                        delta = min(entry["on"] - entry["off"], entry["on_shifted"] - entry["off_shifted"])
                        references = [entry["off"], router_flat[kind].get(name, entry["off"])]
                        for listing in (flat[kind], signoff[kind]):
                            if name in listing:
                                references.append(listing[name])
                        reference = min(references)
                        judged = reference + delta
                        judged_rows.append((mode, corner, kind, name, flat[kind].get(name, ""),
                                            signoff[kind].get(name, ""), entry["off"], delta, judged))
                        failing += judged < 0
                        if worst is None or judged < worst[0]:
                            worst = (judged, name, delta)
                    if worst is None:
                        raise Unreadable(f"{base}.endpoints: no {kind} endpoint timed in every state")
                    text = (f"{tag} judged {kind} {worst[0]:.1f} ps (delta {worst[2]:.1f} ps), "
                            f"{failing} endpoints below 0, at {worst[1]}")
                    if kind == "hold" or corner == "slow":
                        verdict(worst[0] >= 0, text)
                    else:
                        lines.append("INFO " + text)

                for line in read_clock_lines(base):
                    lines.append(f"{line.split()[0]} {tag} {' '.join(line.split()[1:])}")
                    failed = failed or line.startswith("FAIL")

                for kind, net, net_class, source, target, delta in read_stages(f"{base}.stages"):
                    key = (kind, net_class)
                    worse = delta > 0 if kind == "setup" else delta < 0
                    if worse and (largest[key] is None or abs(delta) > abs(largest[key][0])):
                        largest[key] = (delta, net, tag)
    except Unreadable as error:
        print(f"crosstalk: {error}", file=sys.stderr)
        return 1

    for kind, sign in (("setup", "later"), ("hold", "earlier")):
        for net_class in CLASSES:
            entry = largest[(kind, net_class)]
            if entry is None:
                lines.append(f"INFO largest {kind} stage delta, {net_class}: none on the traced paths")
            else:
                lines.append(f"INFO largest {kind} stage delta, {net_class}: {abs(entry[0]):.1f} ps {sign}, "
                             f"net {entry[1]} ({entry[2]})")
    try:
        cures = open(f"{arguments.dir}/cures.rpt").read().splitlines()
    except OSError as error:
        print(f"crosstalk: {arguments.dir}/cures.rpt: {error.strerror}", file=sys.stderr)
        return 1
    if not cures or not all(line.startswith("INFO ") for line in cures):
        print(f"crosstalk: {arguments.dir}/cures.rpt holds no trial", file=sys.stderr)
        return 1
    lines.extend(cures)
    lines.append("INFO not seen: coupling between a top wire over a tile and the tile's own wires, "
                 "which neither level's extraction holds")

    with open(arguments.worst, "w") as handle:
        writer = csv.writer(handle, delimiter="\t", lineterminator="\n")
        writer.writerow(["mode", "corner", "kind", "endpoint", "flat", "signoff", "off", "delta", "judged"])
        for row in sorted(judged_rows, key=lambda row: row[8]):
            writer.writerow(row[:4] + tuple(f"{value:.3f}" if isinstance(value, float) else value
                                            for value in row[4:]))
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
