#!/usr/bin/env python3
"""Worst current density of each supply grid layer against the DC limits of the technology LEF.

current_density.py DEF IR_FOLDER [--lef LEF ...]
IR_FOLDER holds NET.current.csv of every supply net, from the sign-off IR run.
"""
import argparse
import csv
import math
import os
import re
import sys
from collections import defaultdict

COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location",
           "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
BUCKET = 20000  # dbu
VIA_REACH = 10000  # dbu
SRAM_MASTERS = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_1024x64_c2_bm_bist",
                "RM_IHPSG13_2P_256x32_c2_bm_bist"]


class CheckError(Exception):
    pass


# Technology and macro LEF

BLOCKS = ("LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE", "UNITS", "PROPERTYDEFINITIONS", "SPACING", "ARRAY")


def read_lef(path, tech, macros):
    """Layers with their type and DC limit, fixed vias, and the supply pins of macros."""
    block = None
    name = None
    pin = None
    use = None
    shape_layer = None
    in_port = False
    with open(path) as handle:
        lines = [re.sub(r"#.*", "", line).split() for line in handle]
    for number, words in enumerate(lines):
        if not words:
            continue
        key = words[0]
        if block is None:
            if key in BLOCKS and ";" not in words:
                block = key
                name = words[1] if len(words) > 1 else key
                if block == "LAYER":
                    tech["order"].append(name)
                    tech["layers"][name] = {"type": None, "limit": None}
                elif block == "VIA":
                    tech["vias"][name] = {"rects": []}
                elif block == "MACRO":
                    macros[name] = {"size": None, "pins": [], "class": None}
            continue
        if key == "END" and len(words) > 1 and words[1] == name and pin is None:
            block = None
            continue
        if block == "LAYER":
            if key == "TYPE":
                tech["layers"][name]["type"] = words[1]
            elif key == "DCCURRENTDENSITY":
                if len(words) == 4 and words[1] == "AVERAGE" and words[3] == ";":
                    tech["layers"][name]["limit"] = float(words[2])
                else:
                    raise CheckError("%s line %d: DCCURRENTDENSITY of %s is not a single value" % (path, number + 1, name))
        elif block == "VIA":
            if key == "LAYER":
                shape_layer = words[1]
            elif key == "RECT":
                x1, y1, x2, y2 = (round(float(value) * 1000) for value in words[1:5])
                tech["vias"][name]["rects"].append((shape_layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        elif block == "MACRO":
            if key == "CLASS" and pin is None:
                macros[name]["class"] = words[1]
            elif key == "SIZE":
                macros[name]["size"] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
            elif key == "PIN":
                pin = words[1]
                use = None
            elif pin is not None and key == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif pin is not None and key == "USE":
                use = words[1]
            elif pin is not None and key == "PORT":
                in_port = True
            elif pin is not None and key == "END":
                in_port = False
            elif in_port and key == "LAYER":
                shape_layer = words[1]
            elif in_port and key == "RECT" and use in ("POWER", "GROUND"):
                values = [value for value in words[1:] if value not in ("MASK", ";")]
                x1, y1, x2, y2 = (round(float(value) * 1000) for value in values[-4:])
                macros[name]["pins"].append((pin, shape_layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            elif in_port and key == "POLYGON" and use in ("POWER", "GROUND"):
                raise CheckError("%s line %d: supply pin polygon of %s is not read" % (path, number + 1, name))


# DEF

def def_sections(path):
    sections = {}
    current = None
    lines = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if current is None:
                if words[0] in ("UNITS", "DIEAREA"):
                    sections[words[0]] = line
                elif words[0] in ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
                    current = words[0]
                    lines = []
            elif words[0] == "END" and len(words) > 1 and words[1] == current:
                if current != "NETS":
                    sections[current] = " ".join(lines)
                current = None
            elif current != "NETS":
                lines.append(line.strip())
    return sections


def transform(rect, orient, size, origin):
    """A rectangle of a master placed at origin in orient (the DEF placement point is the
    lower left corner of the placed outline)."""
    width, height = size
    x1, y1, x2, y2 = rect
    corners = [(x1, y1), (x2, y2)]
    turned = []
    for x, y in corners:
        if orient == "N":
            point = (x, y)
        elif orient == "S":
            point = (width - x, height - y)
        elif orient == "FN":
            point = (width - x, y)
        elif orient == "FS":
            point = (x, height - y)
        elif orient == "W":
            point = (height - y, x)
        elif orient == "E":
            point = (y, width - x)
        elif orient == "FW":
            point = (y, x)
        elif orient == "FE":
            point = (height - y, width - x)
        else:
            raise CheckError("orientation %s not known" % orient)
        turned.append(point)
    (ax, ay), (bx, by) = turned
    return (origin[0] + min(ax, bx), origin[1] + min(ay, by), origin[0] + max(ax, bx), origin[1] + max(ay, by))


def def_vias(text, tech):
    vias = {}
    for statement in text.split(";"):
        words = statement.replace("(", " ").replace(")", " ").split()
        if not words or words[0] != "-":
            continue
        name = words[1]
        fields = {}
        rects = []
        index = 2
        while index < len(words):
            if words[index] == "+":
                key = words[index + 1]
                index += 2
                if key == "RECT":
                    layer = words[index]
                    x1, y1, x2, y2 = (int(value) for value in words[index + 1:index + 5])
                    rects.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
                    index += 5
                else:
                    values = []
                    while index < len(words) and words[index] != "+":
                        values.append(words[index])
                        index += 1
                    fields[key] = values
            else:
                index += 1
        if "VIARULE" in fields:
            bottom, cut, top = fields["LAYERS"]
            cut_x, cut_y = (int(value) for value in fields["CUTSIZE"])
            space_x, space_y = (int(value) for value in fields["CUTSPACING"])
            bottom_x, bottom_y, top_x, top_y = (int(value) for value in fields["ENCLOSURE"])
            rows, columns = (int(value) for value in fields.get("ROWCOL", ["1", "1"]))
            origin_x, origin_y = (int(value) for value in fields.get("ORIGIN", ["0", "0"]))
            offsets = [int(value) for value in fields.get("OFFSET", ["0", "0", "0", "0"])]
            if "PATTERN" in fields:
                raise CheckError("via %s has a cut pattern, which is not read" % name)
            half_x = (columns * cut_x + (columns - 1) * space_x) / 2
            half_y = (rows * cut_y + (rows - 1) * space_y) / 2
            cx, cy = origin_x, origin_y
            rects = [
                (bottom, cx + offsets[0] - half_x - bottom_x, cy + offsets[1] - half_y - bottom_y,
                 cx + offsets[0] + half_x + bottom_x, cy + offsets[1] + half_y + bottom_y),
                (cut, cx - half_x, cy - half_y, cx + half_x, cy + half_y),
                (top, cx + offsets[2] - half_x - top_x, cy + offsets[3] - half_y - top_y,
                 cx + offsets[2] + half_x + top_x, cy + offsets[3] + half_y + top_y),
            ]
            vias[name] = via_record(name, rects, tech, rows * columns)
        else:
            vias[name] = via_record(name, rects, tech, None)
    return vias


def via_record(name, rects, tech, cuts):
    layers = tech["layers"]
    cut_rects = [rect for rect in rects if layers.get(rect[0], {}).get("type") == "CUT"]
    metal_rects = [rect for rect in rects if layers.get(rect[0], {}).get("type") == "ROUTING"]
    cut_layers = {rect[0] for rect in cut_rects}
    metal_layers = sorted({rect[0] for rect in metal_rects}, key=tech["order"].index)
    if len(cut_layers) != 1 or len(metal_layers) != 2:
        raise CheckError("via %s: layers %s not read as one cut between two metals" % (name, sorted({r[0] for r in rects})))
    return {
        "cut": cut_layers.pop(),
        "metals": tuple(metal_layers),
        "cuts": cuts if cuts is not None else len(cut_rects),
        "rects": metal_rects,
    }


def supply_nets(text):
    """Each special net's use, its text and the instance pins that it names ('*' for all)."""
    nets = {}
    for statement in text.split(";"):
        words = statement.split()
        if words and words[0] == "-":
            use = None
            if "USE" in words:
                use = words[words.index("USE") + 1]
            head = statement.split("+")[0]
            pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
            nets[words[1]] = (use, statement, pins)
    return nets


def route_shapes(net_text, vias, tech):
    """Wires and vias of one special net: (layer, rect) lists and placed vias."""
    wires = []
    placed = []
    tokens = net_text.replace("(", " ( ").replace(")", " ) ").split()
    index = 0
    layer = None
    width = 0
    last = None
    in_route = False
    while index < len(tokens):
        token = tokens[index]
        if token == "+" and index + 1 < len(tokens):
            key = tokens[index + 1]
            if key in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                index += 2
                if key == "SHIELD":
                    index += 1
                layer, width = tokens[index], int(tokens[index + 1])
                last = None
                in_route = True
                index += 2
                continue
            if key == "RECT":
                layer = tokens[index + 2]
                x1, y1, x2, y2 = int(tokens[index + 4]), int(tokens[index + 5]), int(tokens[index + 8]), int(tokens[index + 9])
                wires.append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
                index += 11
                in_route = False
                continue
            if key in ("POLYGON", "VIA"):
                raise CheckError("special net statement + %s is not read" % key)
            if key in ("SHAPE", "STYLE", "MASK", "USE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP", "FIXEDBUMP", "VOLTAGE", "PROPERTY"):
                index += 3
                continue
            index += 2
            continue
        if token == "NEW":
            layer, width = tokens[index + 1], int(tokens[index + 2])
            last = None
            in_route = True
            index += 3
            continue
        if in_route and token == "(":
            end = tokens.index(")", index)
            values = tokens[index + 1:end]
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            if last is not None and width > 0:
                if x != last[0] and y != last[1]:
                    raise CheckError("diagonal special wire on %s" % layer)
                half = width // 2
                wires.append((layer, (min(x, last[0]) - half, min(y, last[1]) - half, max(x, last[0]) + half, max(y, last[1]) + half)))
            last = (x, y)
            index = end + 1
            continue
        if in_route and token in vias:
            via = vias[token]
            if last is None:
                raise CheckError("via %s before any point" % token)
            placed.append((via, last))
            if layer in via["metals"]:
                layer = via["metals"][1] if layer == via["metals"][0] else via["metals"][0]
            index += 1
            if index < len(tokens) and tokens[index] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                if tokens[index] != "N":
                    raise CheckError("turned via %s is not read" % token)
                index += 1
            continue
        if in_route and token not in ("(", ")"):
            raise CheckError("special wiring token %s not read" % token)
        index += 1
    return wires, placed


class ShapeIndex:
    def __init__(self):
        self.buckets = defaultdict(list)
        self.items = []

    def add(self, layer, rect, payload):
        number = len(self.items)
        self.items.append((layer, rect, payload))
        for bx in range(int(rect[0] // BUCKET), int(rect[2] // BUCKET) + 1):
            for by in range(int(rect[1] // BUCKET), int(rect[3] // BUCKET) + 1):
                self.buckets[(layer, bx, by)].append(number)

    def near(self, layer, x, y, reach):
        """Items within reach of a point, with their distance (0 inside)."""
        found = {}
        for bx in range(int((x - reach) // BUCKET), int((x + reach) // BUCKET) + 1):
            for by in range(int((y - reach) // BUCKET), int((y + reach) // BUCKET) + 1):
                for number in self.buckets.get((layer, bx, by), ()):
                    rect = self.items[number][1]
                    distance = math.hypot(max(rect[0] - x, 0, x - rect[2]), max(rect[1] - y, 0, y - rect[3]))
                    if distance <= reach:
                        found[number] = distance
        return found

    def holding(self, layer, x, y):
        found = []
        for number in self.buckets.get((layer, int(x // BUCKET), int(y // BUCKET)), ()):
            rect = self.items[number][1]
            if rect[0] - 1 <= x <= rect[2] + 1 and rect[1] - 1 <= y <= rect[3] + 1:
                found.append(number)
        return found


def build_grid(def_path, lef_paths):
    tech = {"order": [], "layers": {}, "vias": {}}
    macros = {}
    for path in lef_paths:
        read_lef(path, tech, macros)
    sections = def_sections(def_path)
    for needed in ("UNITS", "SPECIALNETS"):
        if needed not in sections:
            raise CheckError("%s has no %s" % (def_path, needed))
    if int(sections["UNITS"].split()[3]) != 1000:
        raise CheckError("DEF units are not 1000 per um")
    vias = {}
    for name, lef_via in tech["vias"].items():
        # Contact vias down to poly are never in the grid
        try:
            vias[name] = via_record(name, lef_via["rects"], tech, None)
        except CheckError:
            pass
    vias.update(def_vias(sections.get("VIAS", ""), tech))

    nets = {name: value for name, value in supply_nets(sections["SPECIALNETS"]).items() if value[0] in ("POWER", "GROUND")}
    if not nets:
        raise CheckError("no supply net in %s" % def_path)
    grids = {}
    for name, (use, text, pins) in nets.items():
        wires_index = ShapeIndex()
        vias_index = ShapeIndex()
        wires, placed = route_shapes(text, vias, tech)
        for layer, rect in wires:
            wires_index.add(layer, rect, None)
        for via, (x, y) in placed:
            outline = None
            for layer, x1, y1, x2, y2 in via["rects"]:
                rect = (x + x1, y + y1, x + x2, y + y2)
                wires_index.add(layer, rect, "via")
                outline = rect if outline is None else (min(outline[0], rect[0]), min(outline[1], rect[1]), max(outline[2], rect[2]), max(outline[3], rect[3]))
            vias_index.add(via["metals"], outline, {"via": via, "at": (x, y), "current": 0.0})
        grids[name] = {"wires": wires_index, "vias": vias_index, "shapes": len(wires), "placed": len(placed)}

    # Supply pins of macros and cells, on the net that names them
    global_pins = {}
    own_pins = {}
    for name, (use, text, pins) in nets.items():
        for inst, pin in pins:
            if inst == "*":
                global_pins[pin] = name
            else:
                own_pins[(inst, pin)] = name
    placed_rects = {}
    for statement in sections.get("COMPONENTS", "").split(";"):
        words = statement.replace("(", " ").replace(")", " ").split()
        if len(words) < 3 or words[0] != "-":
            continue
        inst, master_name = words[1], words[2]
        master = macros.get(master_name)
        if master is None:
            raise CheckError("component %s: master %s is in no LEF given" % (inst, master_name))
        if not master["pins"]:
            continue
        if "PLACED" in words:
            at = words.index("PLACED")
        elif "FIXED" in words:
            at = words.index("FIXED")
        else:
            raise CheckError("component %s is not placed" % inst)
        origin = (int(words[at + 1]), int(words[at + 2]))
        orient = words[at + 3]
        kind = "macro" if master["class"] == "BLOCK" else "cell"
        for pin, layer, *rect in master["pins"]:
            net = own_pins.get((inst, pin), global_pins.get(pin))
            if net is None:
                continue
            key = (master_name, orient, pin, layer, tuple(rect))
            if key not in placed_rects:
                placed_rects[key] = transform(rect, orient, master["size"], (0, 0))
            x1, y1, x2, y2 = placed_rects[key]
            grids[net]["wires"].add(layer, (x1 + origin[0], y1 + origin[1], x2 + origin[0], y2 + origin[1]), kind)
    # Supply ports, each of its ports with its own shapes and placement
    for statement in sections.get("PINS", "").split(";"):
        words = statement.replace("(", " ").replace(")", " ").split()
        if "NET" not in words or words[words.index("NET") + 1] not in grids:
            continue
        net = words[words.index("NET") + 1]
        for port in " ".join(words).split("+ PORT"):
            port_words = port.split()
            rects = []
            offset = (0, 0)
            for at, word in enumerate(port_words):
                if word == "LAYER":
                    values = [value for value in port_words[at + 2:at + 10] if value.lstrip("-").isdigit()][:4]
                    rects.append((port_words[at + 1], [int(value) for value in values]))
                elif word in ("PLACED", "FIXED", "COVER"):
                    if port_words[at + 3] != "N":
                        raise CheckError("supply pin %s turned %s is not read" % (words[1], port_words[at + 3]))
                    offset = (int(port_words[at + 1]), int(port_words[at + 2]))
                elif word in ("POLYGON", "VIA"):
                    raise CheckError("supply pin %s: %s is not read" % (words[1], word))
            for layer, (x1, y1, x2, y2) in rects:
                grids[net]["wires"].add(layer, (min(x1, x2) + offset[0], min(y1, y2) + offset[1],
                                                max(x1, x2) + offset[0], max(y1, y2) + offset[1]), "port")
    return tech, grids


def check_net(net, grid, csv_path, tech, report):
    layers = tech["layers"]
    worst = {}
    unresolved = []
    in_cells = 0
    rows = 0
    with open(csv_path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None or [column.strip() for column in header] != COLUMNS:
            raise CheckError("%s: columns %s, expected %s" % (csv_path, header, COLUMNS))
        for number, row in enumerate(reader, start=2):
            if len(row) != len(COLUMNS):
                raise CheckError("%s line %d unread" % (csv_path, number))
            try:
                layer_a, layer_b = row[0], row[3]
                ax, ay, bx, by = (round(float(row[index]) * 1000) for index in (1, 2, 4, 5))
                current = abs(float(row[6]))
            except ValueError:
                raise CheckError("%s line %d unread" % (csv_path, number))
            if not math.isfinite(current):
                raise CheckError("%s line %d: current %s" % (csv_path, number, row[6]))
            rows += 1
            if layer_a == layer_b:
                # Width: the narrower side of the narrowest grid shape that holds both
                # nodes, or one of them for the link from a rail to a cell pin
                index = grid["wires"]
                near_a = set(index.holding(layer_a, ax, ay))
                near_b = set(index.holding(layer_a, bx, by))
                grid_a = {n for n in near_a if index.items[n][2] != "cell"}
                grid_b = {n for n in near_b if index.items[n][2] != "cell"}
                chosen = (grid_a & grid_b) or (grid_a | grid_b)
                if not chosen and (near_a or near_b):
                    in_cells += 1
                    continue
                if not chosen:
                    unresolved.append("%s %.3f %.3f to %.3f %.3f" % (layer_a, ax / 1000, ay / 1000, bx / 1000, by / 1000))
                    continue
                width = min(min(index.items[n][1][2] - index.items[n][1][0], index.items[n][1][3] - index.items[n][1][1]) for n in chosen)
                if width <= 0:
                    unresolved.append("%s zero width at %.3f %.3f" % (layer_a, ax / 1000, ay / 1000))
                    continue
                density = current * 1000 / (width / 1000)
                place = "%.3f %.3f to %.3f %.3f, %.3g mA over %.2f um" % (ax / 1000, ay / 1000, bx / 1000, by / 1000, current * 1000, width / 1000)
                keep(worst, layer_a, density, place)
            else:
                metals = tuple(sorted((layer_a, layer_b), key=lambda name: tech["order"].index(name) if name in tech["order"] else -1))
                # The solver ties a via to the nearest nodes of both layers, which can lie
                # outside the via, so the via nearest to both nodes takes the current.
                index = grid["vias"]
                near_a = index.near(metals, ax, ay, VIA_REACH)
                near_b = index.near(metals, bx, by, VIA_REACH)
                scores = {n: near_a[n] + near_b[n] for n in near_a if n in near_b}
                best = min(scores.values(), default=None)
                chosen = {n for n, score in scores.items() if score == best}
                if not chosen:
                    unresolved.append("%s-%s %.3f %.3f to %.3f %.3f" % (layer_a, layer_b, ax / 1000, ay / 1000, bx / 1000, by / 1000))
                    continue
                number = min(chosen, key=lambda n: index.items[n][2]["via"]["cuts"])
                index.items[number][2]["current"] += current
    for layer, rect, record in grid["vias"].items:
        if record["current"] == 0.0:
            continue
        via = record["via"]
        density = record["current"] * 1000 / via["cuts"]
        place = "via at %.3f %.3f, %.3g mA over %d cuts" % (record["at"][0] / 1000, record["at"][1] / 1000, record["current"] * 1000, via["cuts"])
        keep(worst, via["cut"], density, place)

    missing = sorted(layer for layer in worst if layers.get(layer, {}).get("limit") is None)
    results = []
    for layer in sorted(worst, key=lambda name: tech["order"].index(name) if name in tech["order"] else 99):
        density, place = worst[layer]
        limit = layers.get(layer, {}).get("limit")
        unit = "mA/um" if layers[layer]["type"] == "ROUTING" else "mA per cut"
        if not limit:
            report.append("  %s %-9s no DC limit, %.3g %s, %s" % (net, layer, density, unit, place))
            continue
        share = density / limit
        report.append("  %s %-9s %6.1f%% of %g %s, %s" % (net, layer, 100 * share, limit, unit, place))
        results.append((share, "%s %s at %s" % (net, layer, place)))
    return rows, results, unresolved, missing, in_cells


def keep(worst, layer, density, place):
    if layer not in worst or density > worst[layer][0]:
        worst[layer] = (density, place)


def default_lefs():
    flow_home = os.environ.get("FLOW_HOME")
    pdk_root = os.environ.get("PDK_ROOT")
    if not flow_home or not pdk_root:
        raise CheckError("FLOW_HOME and PDK_ROOT must be set, or the LEFs given with --lef")
    platform = os.path.join(flow_home, "platforms", "ihp-sg13g2", "lef")
    paths = [os.path.join(platform, "sg13g2_tech.lef"), os.path.join(platform, "sg13g2_stdcell.lef")]
    for master in SRAM_MASTERS:
        candidate = os.path.join(platform, master + ".lef")
        if not os.path.exists(candidate):
            candidate = os.path.join(pdk_root, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef", master + ".lef")
        paths.append(candidate)
    return paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("ir_folder")
    parser.add_argument("--lef", action="append", help="technology LEF first, then cells and macros; default: the flow's")
    parser.add_argument("--share", type=float, default=0.70)
    args = parser.parse_args()

    report = []
    try:
        lefs = args.lef or default_lefs()
        tech, grids = build_grid(args.def_file, lefs)
        rows = 0
        results = []
        unresolved = []
        missing = []
        in_cells = 0
        for net in sorted(grids):
            path = os.path.join(args.ir_folder, net + ".current.csv")
            if not os.path.exists(path):
                raise CheckError("no %s for supply net %s" % (path, net))
            net_rows, net_results, net_unresolved, net_missing, net_in_cells = check_net(net, grids[net], path, tech, report)
            in_cells += net_in_cells
            if net_rows == 0:
                raise CheckError("%s has no segment" % path)
            rows += net_rows
            results += net_results
            unresolved += ["%s %s" % (net, text) for text in net_unresolved]
            missing += ["%s %s" % (net, layer) for layer in net_missing]
    except (OSError, CheckError, ValueError, IndexError, KeyError) as error:
        print("FAIL current_density: %s" % error)
        print("FAIL grid current density not measured")
        return 1

    for line in report:
        print(line)
    share, where = max(results) if results else (0.0, "no layer with a limit")
    problems = []
    if not results:
        problems.append("nothing judged")
    if share >= args.share:
        problems.append("over %.0f%%" % (100 * args.share))
    if unresolved:
        problems.append("%d segments on no supply shape or via, such as %s" % (len(unresolved), "; ".join(unresolved[:3])))
    if missing:
        problems.append("no DCCURRENTDENSITY for %s" % ", ".join(missing))
    detail = "worst %.1f%% of the LEF DC limit (%s), %d segments of %s (%d inside cell supply pins left out), limit %.0f%%" % (
        100 * share, where, rows, " and ".join(sorted(grids)), in_cells, 100 * args.share)
    if problems:
        detail += "; " + "; ".join(problems)
    verdict = "FAIL" if problems else "PASS"
    print("%s current_density: %s" % (verdict, detail))
    print("%s grid current density" % verdict)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
