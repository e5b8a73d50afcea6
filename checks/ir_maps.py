import argparse
import csv
import math
import os
import re
import shlex
import struct
import subprocess
import sys
import time
import tomllib
import zlib


class CheckError(Exception):
    pass


ORIENTATIONS = {"R0", "MX", "MY", "R180"}


# INPUTS
def read_figures(path):
    figures = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            if len(words) != 2:
                raise CheckError(f"{path}:{number}: cannot read {line.rstrip()!r}")
            figures[words[0]] = float(words[1])
    for name in ("tiles", "busiest_tile"):
        if name not in figures:
            raise CheckError(f"{path}: no {name}")
    return figures


def read_sources(path, nets):
    with open(path, "rb") as file:
        data = tomllib.load(file)
    sources = data.get("power", {}).get("sources", {})
    points = {}
    for net in nets:
        entries = sources.get(net)
        if not entries:
            raise CheckError(f"{path}: no sources.{net}")
        points[net] = []
        for entry in entries:
            if len(entry) != 3:
                raise CheckError(f"{path}: cannot read the source {entry} of {net}")
            points[net].append((entry[0], float(entry[1]), float(entry[2])))
    return points


def write_vsrc(path, points, size, volts):
    with open(path, "w") as file:
        for x, y in points:
            file.write(f"{x:.4f}, {y:.4f}, {size:.4f}, {volts:.4f}\n")


# SRAM LOAD
# Each SRAM draws its model's Liberty power at the virus load, plus the
# power that the specification's limits add to each instance of it.
def added_macro_mw(limits, master):
    with open(limits, "rb") as file:
        table = tomllib.load(file).get("power", {}).get("macro_mw", {})
    if master not in table:
        raise CheckError(f"{limits}: no power.macro_mw for {master}")
    return float(table[master])


# LANDINGS
# A point of the tile's own frame, from the plane's, by the tile's place and
# orientation.
def to_tile_frame(x, y, box, orientation):
    x0, y0, x1, y1 = box
    width, height = x1 - x0, y1 - y0
    local_x, local_y = x - x0, y - y0
    if orientation in ("MY", "R180"):
        local_x = width - local_x
    if orientation in ("MX", "R180"):
        local_y = height - local_y
    return local_x, local_y


def read_landings(path, tile_name):
    tiles = {}
    vias = []
    dbu = None
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "tile":
                tiles[words[1].strip("{}")] = (tuple(int(value) for value in words[2:6]), words[6])
            elif words[0] == "via":
                vias.append((words[1], int(words[2]), int(words[3])))
            elif words[0] == "dbu":
                dbu = int(words[1])
            else:
                raise CheckError(f"{path}: cannot read {line.rstrip()!r}")
    key = tile_name.replace("\\", "")
    found = {name.replace("\\", ""): value for name, value in tiles.items()}
    if key not in found or dbu is None:
        raise CheckError(f"{path}: no tile {tile_name} or no database unit")
    box, orientation = found[key]
    if orientation not in ORIENTATIONS:
        raise CheckError(f"tile {tile_name} has orientation {orientation}")
    landings = {}
    for net, x, y in vias:
        if box[0] <= x <= box[2] and box[1] <= y <= box[3]:
            local = to_tile_frame(x, y, box, orientation)
            landings.setdefault(net, set()).add((local[0] / dbu, local[1] / dbu))
    return landings, orientation


# VOLTAGES
def read_voltages(path, net_volts):
    """Nodes as (layer, x um, y um, drop V)."""
    nodes = []
    with open(path, newline="") as file:
        rows = list(csv.reader(file))
    if len(rows) < 2:
        raise CheckError(f"{path}: no nodes")
    header = [cell.strip().lower() for cell in rows[0]]
    try:
        column_x = next(i for i, name in enumerate(header) if name.startswith("x"))
        column_y = next(i for i, name in enumerate(header) if name.startswith("y"))
        column_v = next(i for i, name in enumerate(header) if "voltage" in name)
        column_layer = next(i for i, name in enumerate(header) if "layer" in name)
    except StopIteration:
        raise CheckError(f"{path}: unknown columns {rows[0]}")
    for number, row in enumerate(rows[1:], 2):
        if not row:
            continue
        try:
            x = float(row[column_x])
            y = float(row[column_y])
            volts = float(row[column_v])
        except (ValueError, IndexError):
            raise CheckError(f"{path}:{number}: cannot read {row}")
        drop = volts if net_volts == 0.0 else net_volts - volts
        nodes.append((row[column_layer].strip(), x, y, drop))
    return nodes


# PICTURE
# Worst drop in each pixel, from blue at none to red at the scale's top, and
# a colour bar on the right with the scale's top in mV, drawn with a small
# digit font.
DIGITS = {
    "0": ["111", "101", "101", "101", "111"], "1": ["010", "110", "010", "010", "111"],
    "2": ["111", "001", "111", "100", "111"], "3": ["111", "001", "111", "001", "111"],
    "4": ["101", "101", "111", "001", "001"], "5": ["111", "100", "111", "001", "111"],
    "6": ["111", "100", "111", "101", "111"], "7": ["111", "001", "010", "010", "010"],
    "8": ["111", "101", "111", "101", "111"], "9": ["111", "101", "111", "001", "111"],
    ".": ["000", "000", "000", "000", "010"],
}


def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    stops = [(0.0, (20, 40, 160)), (0.35, (20, 170, 200)), (0.6, (120, 200, 60)),
             (0.8, (240, 200, 40)), (1.0, (210, 30, 30))]
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if fraction <= high:
            share = (fraction - low) / (high - low)
            return tuple(int(a + (b - a) * share) for a, b in zip(low_colour, high_colour))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        file.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        file.write(chunk(b"IEND", b""))


def draw_map(path, nodes, die, pitch, scale_top):
    die_width, die_height = die
    columns = max(1, int(math.ceil(die_width / pitch)))
    rows = max(1, int(math.ceil(die_height / pitch)))
    worst = [None] * (columns * rows)
    for _, x, y, drop in nodes:
        column = min(columns - 1, max(0, int(x / pitch)))
        row = min(rows - 1, max(0, int((die_height - y) / pitch)))
        index = row * columns + column
        if worst[index] is None or drop > worst[index]:
            worst[index] = drop
    bar = 14
    label = 4 * 4 * 2 + 4
    width = columns + 6 + bar + label
    height = max(rows, 60)
    pixels = bytearray([255] * (width * height * 3))

    def put(column, row, rgb):
        if 0 <= column < width and 0 <= row < height:
            index = (row * width + column) * 3
            pixels[index:index + 3] = bytes(rgb)

    for row in range(rows):
        for column in range(columns):
            value = worst[row * columns + column]
            put(column, row, (225, 225, 225) if value is None else colour(value / scale_top))
    bar_left = columns + 6
    for row in range(height):
        rgb = colour(1.0 - row / max(1, height - 1))
        for column in range(bar_left, bar_left + bar):
            put(column, row, rgb)
    text = f"{1e3 * scale_top:.1f}"
    left = bar_left + bar + 3
    for character in text:
        glyph = DIGITS.get(character)
        for glyph_row, line in enumerate(glyph):
            for glyph_column, bit in enumerate(line):
                if bit == "1":
                    for dy in range(2):
                        for dx in range(2):
                            put(left + 2 * glyph_column + dx, 2 + 2 * glyph_row + dy, (0, 0, 0))
        left += 8
    glyph = DIGITS["0"]
    for glyph_row, line in enumerate(glyph):
        for glyph_column, bit in enumerate(line):
            if bit == "1":
                for dy in range(2):
                    for dx in range(2):
                        put(bar_left + bar + 3 + 2 * glyph_column + dx, height - 12 + 2 * glyph_row + dy, (0, 0, 0))
    write_png(path, width, height, pixels)


# SESSIONS
# One OpenROAD session a rail, one after the other to hold the memory down.
def run_sessions(arguments, level, nets, environment):
    start = time.monotonic()
    for net in nets:
        log_path = os.path.join(arguments.work, f"{level}.{net}.log")
        command = shlex.split(arguments.openroad) + [arguments.script]
        with open(log_path, "w") as log:
            try:
                status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT,
                                        env=dict(os.environ, LEVEL=level, NETS=net, **environment),
                                        timeout=arguments.timeout).returncode
            except subprocess.TimeoutExpired:
                raise CheckError(f"{level} {net}: the IR session took over {arguments.timeout:.0f} s ({log_path})")
        if status != 0:
            raise CheckError(f"{level} {net}: the IR session failed (exit {status}, {log_path})")
    return time.monotonic() - start


def die_size(def_path):
    with open(def_path) as file:
        for line in file:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                dbu = int(match.group(1))
            match = re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                x0, y0, x1, y1 = (int(value) for value in match.groups())
                return (x1 - x0) / dbu, (y1 - y0) / dbu
    raise CheckError(f"{def_path}: no DIEAREA")


def judge(arguments, level, nets, limit_pct, lines, table, die, pitch):
    for net in nets:
        volts = arguments.supply if net == arguments.power_net else 0.0
        path = os.path.join(arguments.work, f"{level}.{net}.voltage.csv")
        if not os.path.isfile(path):
            raise CheckError(f"{level}: no voltage file for {net}")
        nodes = read_voltages(path, volts)
        layer, x, y, drop = max(nodes, key=lambda node: node[3])
        share = 100.0 * drop / arguments.supply
        verdict = "PASS" if share <= limit_pct else "FAIL"
        # A coarser grid where the picture would be too large
        picture = os.path.join(arguments.work, f"{level}.{net}.png")
        scale = pitch
        for _ in range(4):
            draw_map(picture, nodes, die, scale, max(drop, 1e-6))
            size = os.path.getsize(picture)
            if size <= arguments.picture_limit:
                break
            scale *= 2
        else:
            raise CheckError(f"{picture} is {size} bytes, above {arguments.picture_limit}")
        table.append(f"{level:<6} {net:<4} {1e3 * drop:9.2f} {share:8.3f} {limit_pct:7.2f}  "
                     f"{x:8.2f} {y:8.2f} {layer:<5} {verdict}")
        lines.append(f"{verdict} {level} {net}: worst drop {1e3 * drop:.2f} mV ({share:.3f}% of "
                     f"{arguments.supply:.2f} V) at ({x:.2f}, {y:.2f}) um on {layer}, limit {limit_pct:.2f}%, "
                     f"{len(nodes)} nodes, map {picture} ({size} bytes, {scale:g} um a pixel)")
        if verdict == "FAIL":
            arguments.failed = True


def main():
    parser = argparse.ArgumentParser(description="Static IR drop of each rail at the virus load, per level")
    parser.add_argument("--plane-settings", required=True)
    parser.add_argument("--tile-settings", required=True)
    parser.add_argument("--plane-def", required=True)
    parser.add_argument("--plane-spef", required=True)
    parser.add_argument("--tile-def", required=True)
    parser.add_argument("--tile-spef", required=True)
    parser.add_argument("--tile-lef", required=True)
    parser.add_argument("--tile-lib", required=True)
    parser.add_argument("--sram-lib", required=True)
    parser.add_argument("--activity", required=True, help="pin activity of the virus run")
    parser.add_argument("--figures", required=True, help="power figures of the virus run")
    parser.add_argument("--sources", required=True, help="feed points of the plane, TOML")
    parser.add_argument("--levels", nargs="+", default=["plane", "tile"], choices=["plane", "tile"])
    parser.add_argument("--plane-limit-pct", type=float, default=1.6)
    parser.add_argument("--tile-limit-pct", type=float, default=0.8)
    parser.add_argument("--supply", type=float, default=0.70)
    parser.add_argument("--power-net", default="VDD")
    parser.add_argument("--ground-net", default="VSS")
    parser.add_argument("--limits", required=True, help="the plane's limits file, for the SRAM's added power")
    parser.add_argument("--sram-master", default="fakeregfile_64x64")
    parser.add_argument("--source-size", type=float, default=1.6, help="side of a feed point's square, um")
    parser.add_argument("--landing-size", type=float, default=0.3, help="side of a tile feed's square, um")
    parser.add_argument("--picture-limit", type=int, default=200000)
    parser.add_argument("--openroad", required=True)
    parser.add_argument("--script", required=True)
    parser.add_argument("--timeout", type=float, default=3600.0)
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()
    arguments.failed = False

    nets = [arguments.power_net, arguments.ground_net]
    lines = []
    table = [f"{'level':<6} {'rail':<4} {'drop mV':>9} {'% 0.70':>8} {'limit':>7}  {'x um':>8} {'y um':>8} "
             f"{'layer':<5} verdict"]
    start = time.monotonic()
    try:
        os.makedirs(arguments.work, exist_ok=True)
        for path in (arguments.plane_def, arguments.plane_spef, arguments.tile_def, arguments.tile_spef,
                     arguments.tile_lef, arguments.tile_lib, arguments.sram_lib, arguments.activity, arguments.figures,
                     arguments.sources):
            if not os.path.isfile(path):
                raise CheckError(f"missing input {path}")
        figures = read_figures(arguments.figures)
        tile_index = int(figures["busiest_tile"])
        tile_name = f"g_tile[{tile_index}].u_tile"
        common = {"WORK": arguments.work, "SUPPLY_VOLTS": str(arguments.supply), "ACTIVITY": arguments.activity}

        # TOP
        # Fed at the bumps' points on M9. Each tile draws its own measured
        # power at its pins and each SRAM its estimate.
        points = read_sources(arguments.sources, nets)
        for net in nets:
            volts = arguments.supply if net == arguments.power_net else 0.0
            write_vsrc(os.path.join(arguments.work, f"plane.{net}.vsrc"),
                       [(x, y) for _, x, y in points[net]], arguments.source_size, volts)
            lines.append(f"INFO plane {net}: {len(points[net])} feed points from {arguments.sources}")
        sram_added_mw = added_macro_mw(arguments.limits, arguments.sram_master)
        lines.append(f"INFO each {arguments.sram_master} draws its Liberty power and {sram_added_mw:g} mW more")
        loads = os.path.join(arguments.work, "plane.loads.txt")
        with open(loads, "w") as file:
            for index in range(int(figures["tiles"])):
                name = f"g_tile\\[{index}\\].u_tile"
                file.write(f"{{{name}}} {1e-3 * figures[f'tile{index}_mw']:.6e}\n")
            for index in range(int(figures["tiles"])):
                file.write(f"{{g_input\\[{index}\\].u_sram.u_macro}} {1e-3 * sram_added_mw:.6e} added\n")
        seconds = run_sessions(arguments, "plane", nets, dict(common, SETTINGS=arguments.plane_settings,
                                                      DEF=arguments.plane_def, SPEF=arguments.plane_spef,
                                                      TILE_LEF=arguments.tile_lef, TILE_LIB=arguments.tile_lib,
                                                      ACTIVITY_SCOPE="xbar_tb/dut", MACRO_POWERS=loads,
                                                      SRAM_LIB=arguments.sram_lib))
        lines.append(f"INFO plane session {seconds:.0f} s")
        if "plane" in arguments.levels:
            judge(arguments, "plane", nets, arguments.plane_limit_pct, lines, table,
                  die_size(arguments.plane_def), 0.5)

        # TILE IN CONTEXT
        # The tile that drew the most in the virus run, fed where the top's
        # M7 lands on its M6 pins.
        if "tile" in arguments.levels:
            landings, orientation = read_landings(os.path.join(arguments.work, "landings.txt"), tile_name)
            for net in nets:
                if not landings.get(net):
                    raise CheckError(f"no landing of the top's {net} grid on {tile_name}")
                volts = arguments.supply if net == arguments.power_net else 0.0
                write_vsrc(os.path.join(arguments.work, f"tile.{net}.vsrc"), sorted(landings[net]),
                           arguments.landing_size, volts)
                lines.append(f"INFO tile {tile_index} ({orientation}) {net}: {len(landings[net])} landings")
            scope = f"xbar_tb/dut/g_tile\\[{tile_index}\\].u_tile"
            seconds = run_sessions(arguments, "tile", nets, dict(common, SETTINGS=arguments.tile_settings,
                                                         DEF=arguments.tile_def, SPEF=arguments.tile_spef,
                                                         ACTIVITY_SCOPE=scope))
            lines.append(f"INFO tile session {seconds:.0f} s")
            judge(arguments, "tile", nets, arguments.tile_limit_pct, lines, table,
                  die_size(arguments.tile_def), 0.1)
    except (CheckError, OSError, tomllib.TOMLDecodeError) as error:
        lines.append(f"FAIL {error}")
        arguments.failed = True

    os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
    with open(arguments.report, "w") as report:
        report.write("Static IR drop at the virus load, TT, SRAM power estimated\n\n")
        report.write("\n".join(table + [""] + lines) + "\n")
        report.write(f"{'FAIL' if arguments.failed else 'PASS'} IR maps, {time.monotonic() - start:.0f} s\n")
    with open(arguments.report) as report:
        sys.stdout.write(report.read())
    return 1 if arguments.failed else 0


if __name__ == "__main__":
    sys.exit(main())
