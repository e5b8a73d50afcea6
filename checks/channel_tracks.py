#!/usr/bin/env python3

import argparse
import bisect
import os
import re
import statistics
import sys
import textwrap

CLASSES = ("power", "fixed", "spine", "credit", "clock", "other")
CLOCK_NAMES = re.compile(r"^(clk|clknet_.*|clock_trunk_net_.*|clock_tap_net_.*)$")
SPINE_PINS = re.compile(r"^sp_")
CREDIT_PINS = re.compile(r"^xp_credit")
ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
LEF_TOKENS = re.compile(r'"[^"]*"|#[^\n]*|;|[^\s;"#]+')
QUOTED_TOKENS = re.compile(r'"[^"]*"|\S+')


class TrackError(Exception):
    pass


def number(token, where):
    try:
        return float(token)
    except ValueError:
        raise TrackError(f"{where}: '{token}' is not a number") from None


def integer(token, where):
    try:
        return int(token)
    except ValueError:
        raise TrackError(f"{where}: '{token}' is not an integer") from None


def turn(x, y, orient):
    # about the origin, as for vias and pin shapes
    return {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FW": (-y, -x), "FE": (y, x)}[orient]


def turn_box(box, orient):
    x1, y1 = turn(box[0], box[1], orient)
    x2, y2 = turn(box[2], box[3], orient)
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


# LEF

def lef_tokens(path):
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        raise TrackError(f"{path}: {error.strerror}") from None
    return [token for token in LEF_TOKENS.findall(text) if not token.startswith("#")]


def block_end(tokens, start, name, where):
    index = start
    while True:
        try:
            index = tokens.index("END", index)
        except ValueError:
            raise TrackError(f"{where}: no END {name}") from None
        if index + 1 < len(tokens) and tokens[index + 1] == name:
            return index
        index += 1


def statements(tokens):
    found = []
    current = []
    for token in tokens:
        if token == ";":
            if current:
                found.append(current)
            current = []
        else:
            current.append(token)
    if current:
        found.append(current)
    return found


def lef_geometry(tokens, where):
    shapes = []
    layer = None
    for words in statements(tokens):
        while words and words[0] in ("PORT", "END"):
            words = words[1:]
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] in ("RECT", "POLYGON"):
            if layer is None:
                raise TrackError(f"{where}: {words[0]} before any LAYER")
            values = words[3:] if words[1] == "MASK" else words[1:]
            coordinates = [number(value, where) for value in values]
            if len(coordinates) < 4 or len(coordinates) % 2:
                raise TrackError(f"{where}: {words[0]} with {len(coordinates)} coordinates")
            xs, ys = coordinates[0::2], coordinates[1::2]
            shapes.append((layer, min(xs), min(ys), max(xs), max(ys)))
    return shapes


def generated_via(fields):
    cut_x, cut_y = fields["CUTSIZE"]
    space_x, space_y = fields["CUTSPACING"]
    rows, columns = fields.get("ROWCOL", (1, 1))
    bottom_x, bottom_y, top_x, top_y = fields["ENCLOSURE"]
    origin_x, origin_y = fields.get("ORIGIN", (0, 0))
    offsets = fields.get("OFFSET", (0, 0, 0, 0))
    half_x = (columns * cut_x + (columns - 1) * space_x) / 2
    half_y = (rows * cut_y + (rows - 1) * space_y) / 2
    bottom, _, top = fields["LAYERS"]
    shapes = []
    for layer, enclose_x, enclose_y, shift_x, shift_y in (
            (bottom, bottom_x, bottom_y, offsets[0], offsets[1]), (top, top_x, top_y, offsets[2], offsets[3])):
        centre_x, centre_y = origin_x + shift_x, origin_y + shift_y
        shapes.append((layer, round(centre_x - half_x - enclose_x), round(centre_y - half_y - enclose_y),
                       round(centre_x + half_x + enclose_x), round(centre_y + half_y + enclose_y)))
    return shapes


def lef_via(tokens, units, where):
    if "VIARULE" in tokens:
        fields = {}
        for words in statements(tokens):
            if words[0] == "LAYERS":
                fields["LAYERS"] = words[1:4]
            elif words[0] in ("CUTSIZE", "CUTSPACING", "ENCLOSURE", "ROWCOL", "ORIGIN", "OFFSET"):
                fields[words[0]] = [number(word, where) * (1 if words[0] == "ROWCOL" else units) for word in words[1:]]
        fields["ROWCOL"] = [int(value) for value in fields.get("ROWCOL", (1, 1))]
        return generated_via(fields)
    return [(layer, round(x1 * units), round(y1 * units), round(x2 * units), round(y2 * units))
            for layer, x1, y1, x2, y2 in lef_geometry(tokens, where)]


def lef_macro(tokens, where):
    macro = {"size": None, "origin": (0.0, 0.0), "pins": {}, "shapes": []}
    index = 0
    while index < len(tokens):
        word = tokens[index]
        if word == "PIN":
            name = tokens[index + 1]
            end = block_end(tokens, index + 2, name, f"{where} pin {name}")
            body = tokens[index + 2:end]
            direction = body[body.index("DIRECTION") + 1] if "DIRECTION" in body else "INPUT"
            use = body[body.index("USE") + 1] if "USE" in body else "SIGNAL"
            macro["pins"][name] = (direction, use)
            macro["shapes"] += [(shape, name) for shape in lef_geometry(body, where)]
            index = end + 2
        elif word == "OBS":
            end = tokens.index("END", index + 1)
            macro["shapes"] += [(shape, None) for shape in lef_geometry(tokens[index + 1:end], where)]
            index = end + 1
        else:
            end = tokens.index(";", index) if ";" in tokens[index:] else len(tokens)
            words = tokens[index:end]
            if word == "SIZE" and len(words) == 4 and words[2] == "BY":
                macro["size"] = (number(words[1], where), number(words[3], where))
            elif word == "ORIGIN" and len(words) == 3:
                macro["origin"] = (number(words[1], where), number(words[2], where))
            index = end + 1
    if macro["size"] is None:
        raise TrackError(f"{where}: no SIZE")
    return macro


def read_lef(path, lef, units):
    tokens = lef_tokens(path)
    index = 0
    while index < len(tokens):
        word = tokens[index]
        if word in ("LAYER", "VIA", "MACRO", "VIARULE", "SITE", "NONDEFAULTRULE"):
            name = tokens[index + 1]
            end = block_end(tokens, index + 2, name, f"{path} {word} {name}")
            body = tokens[index + 2:end]
            if word == "LAYER":
                layer = {}
                for words in statements(body):
                    if words[0] in ("TYPE", "DIRECTION", "WIDTH", "PITCH", "OFFSET") and words[0] not in layer:
                        layer[words[0]] = words[1]
                lef["layers"].setdefault(name, layer)
            elif word == "VIA":
                if body and body[0].upper() in ("DEFAULT", "GENERATED"):
                    body = body[1:]
                lef["vias"][name] = lef_via(body, units, f"{path} via {name}")
            elif word == "MACRO":
                lef["macros"][name] = lef_macro(body, f"{path} macro {name}")
            index = end + 2
        elif word in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
            index = block_end(tokens, index + 1, word, f"{path} {word}") + 2
        elif word == "END":
            index += 2
        else:
            index = tokens.index(";", index) + 1 if ";" in tokens[index:index + 40] else index + 1


# DEF

def def_units(path):
    try:
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    return integer(words[3], path)
                if words and words[0] in ("COMPONENTS", "NETS"):
                    break
    except OSError as error:
        raise TrackError(f"{path}: {error.strerror}") from None
    raise TrackError(f"{path}: no UNITS DISTANCE MICRONS ahead of the COMPONENTS section")


def def_statements(stream, section, path, position):
    statement = []
    start = None
    for line in stream:
        position[0] += 1
        if '"' in line:
            tokens = QUOTED_TOKENS.findall(line)
        else:
            tokens = line.split()
        if not tokens:
            continue
        if not statement and tokens[0] == "END":
            if tokens[1:] != [section]:
                raise TrackError(f"{path}:{position[0]}: '{line.strip()}' inside the {section} section")
            return
        if start is None:
            start = position[0]
        if ";" not in tokens:
            statement += tokens
            continue
        while ";" in tokens:
            cut = tokens.index(";")
            statement += tokens[:cut]
            yield start, statement
            statement = []
            tokens = tokens[cut + 1:]
            start = position[0] if tokens else None
        statement += tokens
    raise TrackError(f"{path}: the file ends inside its {section} section")


def point(tokens, index, where):
    # ( x y [extension] ), * repeats the last value
    if index >= len(tokens) or tokens[index] != "(":
        raise TrackError(f"{where}: a point was expected at '{' '.join(tokens[index:index + 3])}'")
    end = index + 1
    while end < len(tokens) and tokens[end] != ")":
        end += 1
    inner = tokens[index + 1:end]
    if end == len(tokens) or len(inner) not in (2, 3):
        raise TrackError(f"{where}: unread point {' '.join(tokens[index:end + 1])}")
    values = [None if value == "*" else integer(value, where) for value in inner]
    return values, end + 1


class Layout:
    def __init__(self, lef, path):
        self.lef = lef
        self.path = path
        self.units = None
        self.die = None
        self.tracks = {}
        self.vias = {}
        self.rules = {}
        self.regions = []
        self.placement_blockages = []
        self.components = {}
        self.pins = {}
        self.connections = {}
        self.net_use = {}
        self.shapes = []
        self.segments = []
        self.pin_nets = {}
        self.wanted = set()

    def via_shapes(self, name, where):
        if name in self.vias:
            return self.vias[name]
        if name in self.lef["vias"]:
            return self.lef["vias"][name]
        raise TrackError(f"{where}: via {name} is defined in neither the DEF nor the LEFs")

    def width(self, layer, rule, where):
        if rule and layer in self.rules.get(rule, {}):
            return self.rules[rule][layer]
        try:
            return round(float(self.lef["layers"][layer]["WIDTH"]) * self.units)
        except KeyError:
            raise TrackError(f"{where}: no width for layer {layer}") from None

    # SECTIONS

    def read(self, wanted):
        self.wanted = set(wanted)
        counts = {}
        position = [0]
        try:
            stream = open(self.path)
        except OSError as error:
            raise TrackError(f"{self.path}: {error.strerror}") from None
        with stream:
            for line in stream:
                position[0] += 1
                words = line.split()
                if not words:
                    continue
                keyword = words[0]
                where = f"{self.path}:{position[0]}"
                if keyword in ("VIAS", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS", "BLOCKAGES",
                               "SPECIALNETS", "NETS"):
                    declared = integer(words[1], where)
                    reader = getattr(self, "read_" + keyword.lower())
                    read = 0
                    for start, statement in def_statements(stream, keyword, self.path, position):
                        reader(statement, f"{self.path}:{start}")
                        read += 1
                    if read != declared:
                        raise TrackError(f"{where}: {keyword} declares {declared} items, {read} were read")
                    counts[keyword] = read
                elif keyword in ("PROPERTYDEFINITIONS", "GROUPS", "SCANCHAINS", "PINPROPERTIES", "FILLS",
                                 "SLOTS", "STYLES", "VIARULES", "HISTORY"):
                    for _ in def_statements(stream, keyword, self.path, position):
                        pass
                elif keyword == "UNITS":
                    self.units = integer(words[3], where)
                elif keyword == "DIEAREA":
                    values = [integer(word, where) for word in words if word not in ("DIEAREA", "(", ")", ";")]
                    self.die = (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))
                elif keyword == "TRACKS":
                    self.read_tracks(words, where)
                elif keyword in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "ROW", "GCELLGRID",
                                 "TECHNOLOGY"):
                    continue
                elif words == ["END", "DESIGN"]:
                    break
                else:
                    raise TrackError(f"{where}: unread statement '{line.strip()}'")
            else:
                raise TrackError(f"{self.path}: no END DESIGN")
        for section in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
            if section not in counts:
                raise TrackError(f"{self.path}: no {section} section")
        if self.units is None or self.die is None:
            raise TrackError(f"{self.path}: no UNITS or DIEAREA")
        return counts

    def read_tracks(self, words, where):
        if words[-1] != ";" or words[1] not in ("X", "Y") or words[3] != "DO" or words[5] != "STEP" \
                or "LAYER" not in words:
            raise TrackError(f"{where}: unread TRACKS statement")
        start, count, step = (integer(words[index], where) for index in (2, 4, 6))
        layers = words[words.index("LAYER") + 1:-1]
        for layer in layers:
            self.tracks.setdefault((words[1], layer), set()).update(start + step * index for index in range(count))

    def read_vias(self, tokens, where):
        name = tokens[1]
        fields = {}
        shapes = []
        index = 2
        while index < len(tokens):
            if tokens[index] != "+":
                raise TrackError(f"{where}: unread via field '{tokens[index]}'")
            keyword = tokens[index + 1]
            if keyword == "RECT":
                layer = tokens[index + 2]
                (x1, y1), after = point(tokens, index + 3, where)
                (x2, y2), after = point(tokens, after, where)
                shapes.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
                index = after
            elif keyword == "VIARULE":
                index += 3
            elif keyword == "LAYERS":
                fields["LAYERS"] = tokens[index + 2:index + 5]
                index += 5
            elif keyword in ("CUTSIZE", "CUTSPACING", "ROWCOL", "ORIGIN"):
                fields[keyword] = [integer(value, where) for value in tokens[index + 2:index + 4]]
                index += 4
            elif keyword in ("ENCLOSURE", "OFFSET"):
                fields[keyword] = [integer(value, where) for value in tokens[index + 2:index + 6]]
                index += 6
            elif keyword == "PATTERN":
                index += 3
            else:
                raise TrackError(f"{where}: unread via field '{keyword}'")
        if fields:
            for key in ("CUTSIZE", "CUTSPACING", "ENCLOSURE", "LAYERS"):
                if key not in fields:
                    raise TrackError(f"{where}: via {name} has no {key}")
            shapes += generated_via(fields)
        self.vias[name] = shapes

    def read_nondefaultrules(self, tokens, where):
        rule = self.rules.setdefault(tokens[1], {})
        index = 2
        while index < len(tokens):
            if tokens[index] != "+":
                raise TrackError(f"{where}: unread rule field '{tokens[index]}'")
            keyword = tokens[index + 1]
            if keyword == "LAYER":
                layer = tokens[index + 2]
                index += 3
                while index < len(tokens) and tokens[index] != "+":
                    if tokens[index] not in ("WIDTH", "DIAGWIDTH", "SPACING", "WIREEXT"):
                        raise TrackError(f"{where}: unread layer rule '{tokens[index]}'")
                    if tokens[index] == "WIDTH":
                        rule[layer] = integer(tokens[index + 1], where)
                    index += 2
            elif keyword == "HARDSPACING":
                index += 2
            elif keyword in ("VIA", "VIARULE"):
                index += 3
            elif keyword == "MINCUTS":
                index += 4
            elif keyword == "PROPERTY":
                index += 4
            else:
                raise TrackError(f"{where}: unread rule field '{keyword}'")

    def read_regions(self, tokens, where):
        index = 2
        boxes = []
        while index < len(tokens) and tokens[index] == "(":
            (x1, y1), index = point(tokens, index, where)
            (x2, y2), index = point(tokens, index, where)
            boxes.append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        while index < len(tokens):
            if tokens[index:index + 2] == ["+", "TYPE"]:
                index += 3
            elif tokens[index:index + 2] == ["+", "PROPERTY"]:
                index += 4
            else:
                raise TrackError(f"{where}: unread region field '{tokens[index]}'")
        if not boxes:
            raise TrackError(f"{where}: region {tokens[1]} has no box")
        self.regions += [(tokens[1], box) for box in boxes]

    def read_components(self, tokens, where):
        if len(tokens) < 3 or tokens[0] != "-":
            raise TrackError(f"{where}: unread component")
        name, master = tokens[1], tokens[2]
        place = None
        index = 3
        while index < len(tokens):
            if tokens[index] != "+":
                raise TrackError(f"{where}: unread component field '{tokens[index]}'")
            keyword = tokens[index + 1]
            if keyword in ("PLACED", "FIXED", "COVER"):
                (x, y), index = point(tokens, index + 2, where)
                if index >= len(tokens) or tokens[index] not in ORIENTS:
                    raise TrackError(f"{where}: component {name} has no orientation")
                place = (x, y, tokens[index])
                index += 1
            elif keyword == "UNPLACED":
                index += 2
            elif keyword in ("SOURCE", "WEIGHT", "REGION", "EEQMASTER", "MASKSHIFT"):
                index += 3
            elif keyword == "HALO":
                index += 7 if tokens[index + 2] == "SOFT" else 6
            elif keyword == "ROUTEHALO":
                index += 5
            elif keyword == "PROPERTY":
                index += 4
            else:
                raise TrackError(f"{where}: unread component field '{keyword}'")
        self.components[name] = (master, place)

    def read_pins(self, tokens, where):
        name = tokens[1]
        pin = {"net": None, "direction": None, "place": None, "shapes": []}
        shapes = []
        index = 2
        while index < len(tokens):
            if tokens[index] != "+":
                raise TrackError(f"{where}: unread pin field '{tokens[index]}'")
            keyword = tokens[index + 1]
            if keyword in ("NET", "DIRECTION", "USE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY"):
                if keyword in ("NET", "DIRECTION"):
                    pin[keyword.lower()] = tokens[index + 2]
                index += 3
            elif keyword in ("SPECIAL", "PORT"):
                index += 2
            elif keyword == "LAYER":
                layer = tokens[index + 2]
                index += 3
                while tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    index += 2
                (x1, y1), index = point(tokens, index, where)
                (x2, y2), index = point(tokens, index, where)
                shapes.append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
            elif keyword in ("PLACED", "FIXED", "COVER"):
                (x, y), index = point(tokens, index + 2, where)
                if index >= len(tokens) or tokens[index] not in ORIENTS:
                    raise TrackError(f"{where}: pin {name} has no orientation")
                for layer, box in shapes:
                    low_x, low_y, high_x, high_y = turn_box(box, tokens[index])
                    pin["shapes"].append((layer, x + low_x, y + low_y, x + high_x, y + high_y))
                shapes = []
                if pin["place"] is None:
                    pin["place"] = (x, y)
                index += 1
            elif keyword.startswith("ANTENNA"):
                index += 5 if keyword in ("ANTENNAPINPARTIALMETALAREA", "ANTENNAPINPARTIALMETALSIDEAREA",
                                          "ANTENNAPINPARTIALCUTAREA", "ANTENNAPINDIFFAREA") else 3
            else:
                raise TrackError(f"{where}: unread pin field '{keyword}'")
        if pin["net"] is None:
            raise TrackError(f"{where}: pin {name} names no net")
        self.pins[name] = pin

    def read_blockages(self, tokens, where):
        kind = tokens[1]
        layer = tokens[2] if kind == "LAYER" else None
        index = 3 if kind == "LAYER" else 2
        partial = None
        while index < len(tokens):
            word = tokens[index]
            if word == "+":
                keyword = tokens[index + 1]
                if keyword in ("SLOTS", "FILLS", "PUSHDOWN", "EXCEPTPGNET", "SOFT"):
                    index += 2
                elif keyword in ("COMPONENT", "SPACING", "DESIGNRULEWIDTH", "MASK"):
                    index += 3
                elif keyword == "PARTIAL":
                    partial = number(tokens[index + 2], where)
                    index += 3
                else:
                    raise TrackError(f"{where}: unread blockage field '{keyword}'")
            elif word == "RECT":
                (x1, y1), index = point(tokens, index + 1, where)
                (x2, y2), index = point(tokens, index, where)
                box = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
                if layer is None:
                    self.placement_blockages.append((box, partial))
                else:
                    self.add(layer, box, "=fixed")
            elif word == "POLYGON":
                values = []
                index += 1
                while index < len(tokens) and tokens[index] == "(":
                    (x, y), index = point(tokens, index, where)
                    values.append((x, y))
                box = (min(v[0] for v in values), min(v[1] for v in values),
                       max(v[0] for v in values), max(v[1] for v in values))
                self.add(layer, box, "=fixed")
            else:
                raise TrackError(f"{where}: unread blockage field '{word}'")

    def connections_of(self, tokens, where):
        found = []
        index = 2
        while index < len(tokens) and tokens[index] != "+":
            if tokens[index] != "(":
                raise TrackError(f"{where}: unread connection '{tokens[index]}'")
            end = tokens.index(")", index)
            inner = tokens[index + 1:end]
            if len(inner) == 2 or (len(inner) == 4 and inner[2:] == ["+", "SYNTHESIZED"]):
                found.append((inner[0], inner[1]))
            else:
                raise TrackError(f"{where}: unread connection ( {' '.join(inner)} )")
            index = end + 1
        return found, index

    def read_specialnets(self, tokens, where):
        self.read_net(tokens, where, special=True)

    def read_nets(self, tokens, where):
        self.read_net(tokens, where, special=False)

    def read_net(self, tokens, where, special):
        if len(tokens) < 2 or tokens[0] != "-":
            raise TrackError(f"{where}: unread net")
        name = tokens[1]
        connections, index = self.connections_of(tokens, where)
        where = f"{where} net {name}"
        use = None
        rule = None
        routes = []
        while index < len(tokens):
            if tokens[index] != "+":
                raise TrackError(f"{where}: unread net field '{tokens[index]}'")
            keyword = tokens[index + 1]
            if keyword == "USE":
                use = tokens[index + 2]
                index += 3
            elif keyword == "NONDEFAULTRULE":
                rule = tokens[index + 2]
                index += 3
            elif keyword in ("SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP", "VOLTAGE", "FIXEDBUMP",
                             "FREQUENCY"):
                index += 2 if keyword == "FIXEDBUMP" else 3
            elif keyword == "PROPERTY":
                index += 4
            elif keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                start = index + 2
                index = self.route_end(tokens, start, special)
                routes.append((start, index))
            elif special and keyword in ("RECT", "POLYGON", "VIA"):
                start = index + 1
                index = self.route_end(tokens, index + 2, special)
                routes.append((start, index))
            else:
                raise TrackError(f"{where}: unread net field '{keyword}'")
        if special:
            kind = "=power"
        else:
            self.connections[name] = connections
            self.net_use[name] = use
            kind = name
        for start, end in routes:
            if tokens[start - 1] in ("RECT", "POLYGON", "VIA"):
                self.special_shape(tokens, start, end, kind, where)
            else:
                self.route(tokens, start, end, kind, rule, special, where)

    def route_end(self, tokens, index, special):
        while index < len(tokens):
            if tokens[index] == "+" and not (special and tokens[index + 1] in ("SHAPE", "STYLE", "MASK")):
                return index
            index += 1
        return index

    def add(self, layer, box, kind):
        if layer in self.wanted:
            self.shapes.append((layer, *box, kind))

    def add_via(self, name, x, y, orient, kind, where):
        for layer, *box in self.via_shapes(name, where):
            if layer in self.wanted:
                low_x, low_y, high_x, high_y = turn_box(box, orient)
                self.shapes.append((layer, x + low_x, y + low_y, x + high_x, y + high_y, kind))

    def special_shape(self, tokens, index, end, kind, where):
        keyword = tokens[index]
        if keyword == "VIA":
            name = tokens[index + 1]
            index += 2
            orient = "N"
            if tokens[index] in ORIENTS:
                orient = tokens[index]
                index += 1
            while index < end:
                (x, y), index = point(tokens, index, where)
                self.add_via(name, x, y, orient, kind, where)
            return
        layer = tokens[index + 1]
        index += 2
        values = []
        while index < end:
            if tokens[index] == "+" and tokens[index + 1] in ("SHAPE", "STYLE", "MASK"):
                index += 3
                continue
            (x, y), index = point(tokens, index, where)
            values.append((x, y))
        if len(values) < 2:
            raise TrackError(f"{where}: {keyword} with {len(values)} points")
        self.add(layer, (min(v[0] for v in values), min(v[1] for v in values),
                         max(v[0] for v in values), max(v[1] for v in values)), kind)

    def route(self, tokens, index, end, kind, rule, special, where):
        layer = None
        width = 0
        last = None
        while index < end:
            word = tokens[index]
            if layer is None:
                layer = word
                index += 1
                if special:
                    width = integer(tokens[index], where)
                    index += 1
                else:
                    width = self.width(layer, rule, where)
                last = None
                continue
            if word == "(":
                values, index = point(tokens, index, where)
                x = last[0] if values[0] is None and last else values[0]
                y = last[1] if values[1] is None and last else values[1]
                if x is None or y is None:
                    raise TrackError(f"{where}: * in the first point of a path")
                # Special wires end flush at their points and regular ones half a width beyond,
                # as the router's database reads them.
                extension = values[2] if len(values) == 3 else (0 if special else width // 2)
                here = (x, y, extension)
                if last is not None:
                    self.segment(layer, width, last, here, kind, where)
                last = here
            elif word == "NEW":
                layer = None
                index += 1
            elif word == "+":
                if tokens[index + 1] not in ("SHAPE", "STYLE", "MASK"):
                    raise TrackError(f"{where}: unread route field '{tokens[index + 1]}'")
                index += 3
            elif word in ("MASK", "STYLE", "TAPERRULE"):
                index += 2
            elif word == "TAPER":
                index += 1
            elif word == "RECT":
                inner = tokens[index + 2:index + 6]
                if tokens[index + 1] != "(" or tokens[index + 6] != ")" or last is None:
                    raise TrackError(f"{where}: unread RECT")
                x1, y1, x2, y2 = (integer(value, where) for value in inner)
                self.add(layer, (last[0] + min(x1, x2), last[1] + min(y1, y2),
                                 last[0] + max(x1, x2), last[1] + max(y1, y2)), kind)
                index += 7
            elif word == "VIRTUAL":
                values, index = point(tokens, index + 1, where)
                last = (values[0] if values[0] is not None else last[0],
                        values[1] if values[1] is not None else last[1], 0)
            else:
                if last is None:
                    raise TrackError(f"{where}: via {word} before any point")
                index += 1
                orient = "N"
                if index < end and tokens[index] in ORIENTS:
                    orient = tokens[index]
                    index += 1
                shapes = self.via_shapes(word, where)
                columns, rows, step_x, step_y = 1, 1, 0, 0
                if index < end and tokens[index] == "DO":
                    columns, rows = integer(tokens[index + 1], where), integer(tokens[index + 3], where)
                    step_x, step_y = integer(tokens[index + 5], where), integer(tokens[index + 6], where)
                    index += 7
                for column in range(columns):
                    for row in range(rows):
                        self.add_via(word, last[0] + column * step_x, last[1] + row * step_y, orient, kind, where)
                metals = [shape[0] for shape in shapes if shape[0] in self.lef["layers"]
                          and self.lef["layers"][shape[0]].get("TYPE") == "ROUTING"]
                others = [metal for metal in metals if metal != layer]
                if others:
                    layer = others[0]
                    width = 0 if special else self.width(layer, rule, where)

    def segment(self, layer, width, start, end, kind, where):
        (x1, y1, extension1), (x2, y2, extension2) = start, end
        half = width // 2
        if x1 == x2:
            if y1 > y2:
                (y1, extension1), (y2, extension2) = (y2, extension2), (y1, extension1)
            box = (x1 - half, y1 - extension1, x1 + half, y2 + extension2)
            if y1 != y2 and layer in self.wanted and not kind.startswith("="):
                self.segments.append((kind, layer, x1, y1, y2))
        elif y1 == y2:
            if x1 > x2:
                (x1, extension1), (x2, extension2) = (x2, extension2), (x1, extension1)
            box = (x1 - extension1, y1 - half, x2 + extension2, y1 + half)
        else:
            raise TrackError(f"{where}: diagonal segment on {layer}")
        self.add(layer, box, kind)

    # INSTANCES

    def box_of(self, name):
        master, place = self.components[name]
        width, height = (round(value * self.units) for value in self.lef["macros"][master]["size"])
        x, y, orient = place
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (x, y, x + width, y + height)

    def instance_shapes(self):
        # macro pins and obstructions
        wanted = {}
        for name, (master, place) in self.components.items():
            if master not in wanted:
                macro = self.lef["macros"].get(master)
                if macro is None:
                    raise TrackError(f"{self.path}: component {name} of master {master}, which no LEF defines")
                wanted[master] = [(shape, pin) for shape, pin in macro["shapes"] if shape[0] in self.wanted]
            shapes = wanted[master]
            if not shapes or place is None:
                continue
            macro = self.lef["macros"][master]
            x, y, orient = place
            if orient not in ("N", "S", "FN", "FS"):
                raise TrackError(f"{self.path}: {name} ({master}) is turned {orient}, which the count does not "
                                 f"handle for a macro with shapes on {', '.join(sorted(self.wanted))}")
            width, height = macro["size"]
            origin_x, origin_y = macro["origin"]
            for (layer, x1, y1, x2, y2), pin in shapes:
                x1, x2 = x1 + origin_x, x2 + origin_x
                y1, y2 = y1 + origin_y, y2 + origin_y
                if orient in ("S", "FN"):
                    x1, x2 = width - x2, width - x1
                if orient in ("S", "FS"):
                    y1, y2 = height - y2, height - y1
                box = tuple(round(value * self.units) for value in (x1, y1, x2, y2))
                net = None
                if pin is not None:
                    net = self.pin_nets.get((name, pin))
                self.shapes.append((layer, x + box[0], y + box[1], x + box[2], y + box[3],
                                    net if net else "=fixed"))


# NET CLASSES

def repeater_masters(lef):
    found = set()
    for name, macro in lef["macros"].items():
        signals = [direction for direction, use in macro["pins"].values() if use not in ("POWER", "GROUND")]
        if sorted(signals) == ["INPUT", "OUTPUT"]:
            found.add(name)
    return found


def classify(layout, tile_master):
    lef = layout.lef
    repeaters = repeater_masters(lef)
    drivers = {}
    loads = {}
    pin_nets = {}
    for net, connections in layout.connections.items():
        for component, pin in connections:
            pin_nets[(component, pin)] = net
            if component == "PIN":
                direction = layout.pins.get(pin, {}).get("direction")
                outward = direction == "INPUT"
            else:
                if component not in layout.components:
                    raise TrackError(f"{layout.path}: net {net} connects to {component}, which is not placed")
                master = layout.components[component][0]
                pins = lef["macros"][master]["pins"]
                if pin not in pins:
                    raise TrackError(f"{layout.path}: net {net} connects to {component} {pin}, which {master} lacks")
                outward = pins[pin][0] == "OUTPUT"
            (drivers if outward else loads).setdefault(net, []).append((component, pin))
    layout.pin_nets = pin_nets

    def repeater_pins(component):
        master = layout.components[component][0]
        pins = lef["macros"][master]["pins"]
        entry = next(pin for pin, (direction, use) in pins.items() if direction == "INPUT" and use not in
                     ("POWER", "GROUND"))
        exit_pin = next(pin for pin, (direction, use) in pins.items() if direction == "OUTPUT")
        return entry, exit_pin

    def is_repeater(component):
        return component != "PIN" and layout.components[component][0] in repeaters

    classes = {}
    wires = {}
    tile_pins = {"spine": 0, "credit": 0}
    for net, connections in layout.connections.items():
        for component, pin in connections:
            if component == "PIN" or layout.components[component][0] != tile_master:
                continue
            if SPINE_PINS.match(pin):
                tile_pins["spine"] += 1
                chain = [net]
                current = net
                while True:
                    driver = drivers.get(current, [])
                    if len(driver) != 1 or not is_repeater(driver[0][0]):
                        break
                    entry, _ = repeater_pins(driver[0][0])
                    current = pin_nets.get((driver[0][0], entry))
                    if current is None or current in chain:
                        break
                    chain.append(current)
                for member in chain:
                    classes.setdefault(member, "spine")
                    wires.setdefault(member, chain[-1])
            elif CREDIT_PINS.match(pin) and (component, pin) in drivers.get(net, []):
                tile_pins["credit"] += 1
                stack = [net]
                seen = set()
                while stack:
                    current = stack.pop()
                    if current in seen:
                        continue
                    seen.add(current)
                    classes.setdefault(current, "credit")
                    wires.setdefault(current, net)
                    for load, _ in loads.get(current, []):
                        if is_repeater(load):
                            _, exit_pin = repeater_pins(load)
                            following = pin_nets.get((load, exit_pin))
                            if following:
                                stack.append(following)
    for net in layout.connections:
        if net in classes:
            continue
        if layout.net_use.get(net) in ("POWER", "GROUND"):
            classes[net] = "power"
        elif layout.net_use.get(net) == "CLOCK" or CLOCK_NAMES.match(net):
            classes[net] = "clock"
        else:
            classes[net] = "other"
    return classes, wires, drivers, tile_pins


# TRACK COUNT

def popcount(value):
    return value.bit_count()


def count_tracks(layout, layers, west, east, bin_size, classes):
    bottom, top = layout.die[1], layout.die[3]
    bins = -(-(top - bottom) // bin_size)
    grids = {}
    masks = {}
    for layer in layers:
        direction = layout.lef["layers"].get(layer, {}).get("DIRECTION")
        if direction != "VERTICAL":
            raise TrackError(f"layer {layer} is not a vertical routing layer in the technology LEF")
        positions = sorted(x for x in layout.tracks.get(("X", layer), ()) if west <= x <= east)
        if not positions:
            raise TrackError(f"{layout.path}: no {layer} track in the channel")
        grids[layer] = positions
        masks[layer] = {kind: [0] * bins for kind in CLASSES}
    for layer, x1, y1, x2, y2, kind in layout.shapes:
        positions = grids.get(layer)
        if positions is None or x2 <= positions[0] or x1 >= positions[-1] + 1 or y2 <= bottom or y1 >= top:
            continue
        first = bisect.bisect_right(positions, x1)
        last = bisect.bisect_left(positions, x2) - 1
        if last < first:
            continue
        bits = ((1 << (last - first + 1)) - 1) << first
        kind = kind[1:] if kind.startswith("=") else classes.get(kind, "other")
        row = masks[layer][kind]
        for index in range(max(0, (y1 - bottom) // bin_size), min(bins, -(-(y2 - bottom) // bin_size))):
            row[index] |= bits
    counts = {}
    for layer in layers:
        total = len(grids[layer])
        per_bin = []
        for index in range(bins):
            taken = 0
            figures = {"total": total}
            for kind in CLASSES:
                mask = masks[layer][kind][index] & ~taken
                figures[kind] = popcount(mask)
                taken |= mask
            figures["free"] = total - popcount(taken)
            per_bin.append(figures)
        counts[layer] = per_bin
    return grids, counts, bins


def wire_presence(layout, layers, west, east, bin_size, bins, classes, wires):
    bottom = layout.die[1]
    present = {(kind, layer): {} for kind in ("spine", "credit") for layer in list(layers) + ["all"]}
    listing = []
    for net, layer, x, y1, y2 in layout.segments:
        kind = classes.get(net)
        if kind not in ("spine", "credit") or not west <= x <= east:
            continue
        listing.append((net, layer, x, y1, y2))
        first = max(0, (y1 - bottom) // bin_size)
        last = min(bins, -(-(y2 - bottom) // bin_size))
        bits = ((1 << (last - first)) - 1) << first if last > first else 0
        wire = wires[net]
        for key in ((kind, layer), (kind, "all")):
            present[key][wire] = present[key].get(wire, 0) | bits
    counts = {}
    for key, by_wire in present.items():
        counts[key] = [sum(1 for bits in by_wire.values() if bits >> index & 1) for index in range(bins)]
    return counts, listing


# REPORT

def spread(values):
    return min(values), statistics.median(values), max(values)


def fmt_spread(values):
    low, middle, high = spread(values)
    return f"{low:>5} {middle:>7g} {high:>5}"


def runs(indices):
    found = []
    for index in indices:
        if found and found[-1][1] == index - 1:
            found[-1][1] = index
        else:
            found.append([index, index])
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", action="append", default=[], help="cell, SRAM and tile LEFs")
    parser.add_argument("--layers", default="M3 M5 M7")
    parser.add_argument("--bin", type=float, default=2.0, help="um")
    parser.add_argument("--tile-master", default="xbar_tile")
    parser.add_argument("--sram-master", default="fakeregfile_64x64")
    parser.add_argument("--top-signal-layer", default="M7")
    parser.add_argument("--report", required=True)
    parser.add_argument("--segments", required=True)
    args = parser.parse_args()

    for path in (args.report, args.segments):
        if os.path.exists(path):
            os.remove(path)
    layers = args.layers.split()
    try:
        units = def_units(args.def_path)
        lef = {"layers": {}, "vias": {}, "macros": {}}
        for path in [args.tech_lef] + args.lef:
            read_lef(path, lef, units)
        for name in (args.tile_master, args.sram_master):
            if name not in lef["macros"]:
                raise TrackError(f"no LEF defines {name}")
        layout = Layout(lef, args.def_path)
        sections = layout.read(set(layers) | {args.top_signal_layer})
        classes, wires, drivers, tile_pins = classify(layout, args.tile_master)
        layout.instance_shapes()

        # CHANNEL
        tiles = sorted((layout.box_of(name), name) for name, (master, place) in layout.components.items()
                       if master == args.tile_master and place)
        if not tiles:
            raise TrackError(f"{args.def_path}: no placed {args.tile_master}")
        east = min(box[0] for box, _ in tiles)
        srams = [layout.box_of(name) for name, (master, place) in layout.components.items()
                 if master == args.sram_master and place]
        fences = [box for _, box in layout.regions if box[2] <= east]
        if not srams and not fences:
            raise TrackError(f"{args.def_path}: neither SRAMs nor regions mark the ingress strip")
        sram_edge = max((box[2] for box in srams), default=None)
        fence_edge = max((box[2] for box in fences), default=None)
        west = max(edge for edge in (sram_edge, fence_edge) if edge is not None)
        if west >= east:
            raise TrackError(f"no channel: the ingress strip ends at {west / units:.3f} um, "
                             f"the tile column starts at {east / units:.3f} um")
        if not tile_pins["spine"]:
            raise TrackError(f"{args.def_path}: no net reaches a tile's sp_* pin")

        bottom, top = layout.die[1], layout.die[3]
        pitch = (top - bottom) / len(tiles)
        bin_size = round(args.bin * units)
        if not 0 < bin_size <= pitch:
            raise TrackError(f"bins of {args.bin} um do not fit rows of {pitch / units:.3f} um")
        grids, counts, bins = count_tracks(layout, layers, west, east, bin_size, classes)
        presence, listing = wire_presence(layout, layers, west, east, bin_size, bins, classes, wires)
    except (TrackError, OSError, IndexError, KeyError, StopIteration) as error:
        sys.stdout.write(f"FAIL channel tracks: {error}\n")
        return 1

    um = float(units)

    def row_of(y):
        return int((y - bottom) // pitch)

    def centre_y(component):
        if component == "PIN":
            return None
        box = layout.box_of(component)
        return (box[1] + box[3]) / 2

    def driver_of(net):
        found = drivers.get(net, [])
        if len(found) != 1:
            return None, None
        component, pin = found[0]
        if component == "PIN":
            place = layout.pins[pin]["place"]
            return f"PIN {pin}", row_of(place[1]) if place else None
        return f"{component}/{pin}", row_of(centre_y(component))

    lines = ["Routing tracks of the spine channel", "",
             f"DEF         {args.def_path}",
             f"die         {(layout.die[2] - layout.die[0]) / um:.3f} x {(top - bottom) / um:.3f} um, "
             f"{len(tiles)} tiles, rows of {pitch / um:.3f} um",
             f"channel     x {west / um:.3f} to {east / um:.3f} um, {(east - west) / um:.3f} um wide, "
             f"y {bottom / um:.3f} to {top / um:.3f} um",
             f"bins        {bins} of {bin_size / um:.3f} um", ""]
    edges = ("The channel's west edge is the ingress strip's east edge, the largest east edge of the "
             f"{len(srams)} {args.sram_master} instances ({sram_edge / um if sram_edge else 0:.3f} um) and of the "
             f"{len(fences)} region boxes west of the tile column ({fence_edge / um if fence_edge else 0:.3f} um). "
             f"Its east edge is the smallest west edge of the {len(tiles)} {args.tile_master} instances.")
    reach = [box[2] for box, _ in layout.placement_blockages if west < box[2] <= east and box[0] < west]
    if reach:
        edges += (f" Placement blockages that start in the ingress strip reach {max(reach) / um:.3f} um, "
                  "into the channel, and their part there is counted as channel.")
    lines += textwrap.wrap(edges, 100) + [""]

    lines += ["LAYERS", f"{'layer':<6} {'pitch':>7} {'first':>9} {'last':>9} {'tracks':>7}"]
    for layer in layers:
        positions = grids[layer]
        steps = sorted({b - a for a, b in zip(positions, positions[1:])})
        step = f"{steps[0] / um:.3f}" if len(steps) == 1 else "mixed"
        lines.append(f"{layer:<6} {step:>7} {positions[0] / um:>9.3f} {positions[-1] / um:>9.3f} "
                     f"{len(positions):>7}")
    lines.append("")

    lines += ["TRACKS OVER HEIGHT, PER BIN", f"{'layer':<6} {'count':<8} {'min':>5} {'median':>7} {'max':>5}"]
    for layer in layers:
        for kind in ("total",) + CLASSES + ("free",):
            lines.append(f"{layer:<6} {kind:<8} {fmt_spread([figures[kind] for figures in counts[layer]])}")
    lines.append("")

    lines.append("FEWEST FREE TRACKS")
    for layer in layers:
        free = [figures["free"] for figures in counts[layer]]
        least = min(free)
        where = runs([index for index, value in enumerate(free) if value == least])
        places = ", ".join(f"y {(bottom + first * bin_size) / um:.1f}-{(bottom + (last + 1) * bin_size) / um:.1f} "
                           f"(row {row_of(bottom + first * bin_size)})" for first, last in where[:6])
        more = f" and {len(where) - 6} more" if len(where) > 6 else ""
        worst = counts[layer][free.index(least)]
        lines.append(f"{layer}: {least} of {worst['total']} free at {places}{more}")
    lines.append("")

    lines += ["WIRES OVER HEIGHT, PER BIN",
              f"tile pins reached: {tile_pins['spine']} sp_*, {tile_pins['credit']} xp_credit",
              f"{'class':<7} {'layer':<6} {'min':>5} {'median':>7} {'max':>5} "
              f"{'wires':>6} {'nets':>6}"]
    for kind in ("spine", "credit"):
        nets = [net for net, value in classes.items() if value == kind]
        chains = len({wires[net] for net in nets})
        for layer in layers + ["all"]:
            lines.append(f"{kind:<7} {layer:<6} {fmt_spread(presence[(kind, layer)])} {chains:>6} {len(nets):>6}")
    lines.append("")

    lines += ["TILE ROWS", f"{'row':>3} {'y':>15} {'layer':<6} {'free min':>8} {'median':>7} {'max':>5} "
              f"{'spine+credit':>12} {'spine wires':>11} {'credit wires':>12}"]
    for row in range(len(tiles)):
        low, high = bottom + row * pitch, bottom + (row + 1) * pitch
        members = [index for index in range(bins) if low <= bottom + index * bin_size < high]
        for layer in layers:
            free = [counts[layer][index]["free"] for index in members]
            used = [counts[layer][index]["spine"] + counts[layer][index]["credit"] for index in members]
            spine = [presence[("spine", "all")][index] for index in members]
            credit = [presence[("credit", "all")][index] for index in members]
            lines.append(f"{row:>3} {f'{low / um:.0f}-{high / um:.0f}':>15} {layer:<6} {fmt_spread(free):>21} "
                         f"{statistics.median(used):>12g} {f'{min(spine)}-{max(spine)}':>11} "
                         f"{f'{min(credit)}-{max(credit)}':>12}")
    lines.append("")

    # TOP LAYER OVER THE TILES
    over = {}
    for net, layer, x, y1, y2 in layout.segments:
        if layer != args.top_signal_layer:
            continue
        for box, _ in tiles:
            if box[0] < x < box[2]:
                length = min(y2, box[3]) - max(y1, box[1])
                if length > 0:
                    kind = classes.get(net, "other")
                    entry = over.setdefault(kind, [set(), 0])
                    entry[0].add(net)
                    entry[1] += length
    lines += [f"{args.top_signal_layer} OVER THE TILE COLUMN",
              f"vertical {args.top_signal_layer} segments of the top's signal nets inside a tile outline"]
    if over:
        lines.append(f"{'class':<7} {'nets':>6} {'um':>9}")
        for kind in CLASSES:
            if kind in over:
                lines.append(f"{kind:<7} {len(over[kind][0]):>6} {over[kind][1] / um:>9.1f}")
    else:
        lines.append("none")
    lines.append("")

    notes = ["A track is the centre line of a DEF track of the layer inside the channel. It is taken in a bin "
             "when a wire, via, pin or obstruction shape of that layer covers the centre line with some part of "
             "its height in the bin. Each taken track counts once, in the first class that takes it, in the "
             "order power, fixed (macro pins and obstructions, routing blockages), spine, credit, clock, other.",
             "Spine nets reach a tile's sp_* pin, or feed such a net through repeaters (cells with one input "
             "and one output). Credit nets are driven by a tile's xp_credit pin, or follow from one through "
             "repeaters. A wire is one repeater chain, and it is present in a bin when a vertical segment of "
             "one of its nets in the channel spans part of the bin. The segment listing gives each chain's "
             "source (the driver of its first net) and each net's own driver, with their rows.",
             f"Sections read: {', '.join(f'{key} {value}' for key, value in sections.items())}."]
    for note in notes:
        lines += textwrap.wrap(note, 100) + [""]

    table = ["PER BIN", f"{'y low':>7} {'y high':>7} {'layer':<6} {'total':>5} "
             + " ".join(f"{kind:>6}" for kind in CLASSES) + f" {'free':>5}"]
    for index in range(bins):
        low = (bottom + index * bin_size) / um
        high = (bottom + (index + 1) * bin_size) / um
        for layer in layers:
            figures = counts[layer][index]
            table.append(f"{low:>7.1f} {high:>7.1f} {layer:<6} {figures['total']:>5} "
                         + " ".join(f"{figures[kind]:>6}" for kind in CLASSES) + f" {figures['free']:>5}")
    table += ["", "WIRES PER BIN", f"{'y low':>7} {'y high':>7} " + " ".join(
        f"{f'{kind} {layer}':>11}" for kind in ("spine", "credit") for layer in layers + ["all"])]
    for index in range(bins):
        low = (bottom + index * bin_size) / um
        high = (bottom + (index + 1) * bin_size) / um
        table.append(f"{low:>7.1f} {high:>7.1f} " + " ".join(
            f"{presence[(kind, layer)][index]:>11}" for kind in ("spine", "credit") for layer in layers + ["all"]))

    rows = ["net\tclass\twire\tlayer\tx\ty_low\ty_high\tsource\tsource_row\tdriver\tdriver_row"]
    sources = {}
    for net, layer, x, y1, y2 in sorted(listing):
        wire = wires[net]
        if wire not in sources:
            sources[wire] = driver_of(wire)
        source, source_row = sources[wire]
        driver, driver_row = driver_of(net)
        rows.append(f"{net}\t{classes[net]}\t{wire}\t{layer}\t{x / um:.3f}\t{y1 / um:.3f}\t{y2 / um:.3f}\t"
                    f"{source or '-'}\t{'-' if source_row is None else source_row}\t{driver or '-'}\t"
                    f"{'-' if driver_row is None else driver_row}")

    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    os.makedirs(os.path.dirname(os.path.abspath(args.segments)), exist_ok=True)
    with open(args.segments, "w") as stream:
        stream.write("\n".join(rows) + "\n")
    with open(args.report, "w") as stream:
        stream.write("\n".join(lines + table) + "\n")
    sys.stdout.write("\n".join(lines[:lines.index("TILE ROWS")]) + "\n")
    sys.stdout.write(f"report {args.report}\nsegments {args.segments}, {len(rows) - 1} rows\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
