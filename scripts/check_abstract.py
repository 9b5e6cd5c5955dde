#!/usr/bin/env python3
"""Holds a block's abstract LEF to the keep-outs and shapes of its routed DEF."""

import argparse
import re
import sys
from collections import defaultdict

ROUTING_KEYWORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
PATH_SKIPS = {"MASK": 1, "TAPER": 0, "TAPERRULE": 1, "STYLE": 1}
PLUS_VALUES = {"PROPERTY": 2, "FIXEDBUMP": 0}
ORIENTATIONS = {
    "N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "E": (0, 1, -1, 0), "W": (0, -1, 1, 0),
    "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FE": (0, 1, 1, 0), "FW": (0, -1, -1, 0),
}
EXAMPLES = 5


class Report:
    def __init__(self):
        self.misses = 0

    def figure(self, rule, text):
        print(f"{rule:9s} {text}")

    def check(self, rule, ok, text):
        print(f"{rule:9s} {'ok  ' if ok else 'MISS'} {text}")
        if not ok:
            self.misses += 1


def cannot(text):
    print(f"CANNOT check_abstract: {text}")
    sys.exit(2)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def subtract(box, hole):
    if not overlaps(box, hole):
        return [box]
    x0, y0, x1, y1 = box
    pieces = []
    if hole[1] > y0:
        pieces.append((x0, y0, x1, hole[1]))
    if hole[3] < y1:
        pieces.append((x0, hole[3], x1, y1))
    low = max(y0, hole[1])
    high = min(y1, hole[3])
    if hole[0] > x0:
        pieces.append((x0, low, hole[0], high))
    if hole[2] < x1:
        pieces.append((hole[2], low, x1, high))
    return pieces


def covered(box, rects):
    rest = [box]
    for rect in rects:
        rest = [piece for part in rest for piece in subtract(part, rect)]
        if not rest:
            return True
    return False


def examples(items):
    return f" {items[:EXAMPLES]}" if items else ""


def microns(box, units):
    return " ".join(f"{value / units:.3f}" for value in box)


# LEF
def read_lef(paths, units):
    """Layer types and widths, via shapes and macro sizes, in DEF units."""
    tech = {"routing": set(), "width": {}, "vias": {}, "sizes": {}, "rules": {}}
    for path in paths:
        layer = None
        via = None
        via_layer = None
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "LAYER" and via is None and macro is None:
                    layer = words[1]
                elif words[0] == "TYPE" and layer is not None and words[1] == "ROUTING":
                    tech["routing"].add(layer)
                elif words[0] == "WIDTH" and layer is not None and via is None and layer not in tech["width"]:
                    tech["width"][layer] = round(float(words[1]) * units)
                elif words[0] == "VIA" and len(words) > 1:
                    via = words[1]
                    tech["vias"][via] = []
                elif via is not None and words[0] == "LAYER":
                    via_layer = words[1]
                elif via is not None and words[0] == "RECT":
                    values = [round(float(value) * units) for value in words[1:5]]
                    tech["vias"][via].append((via_layer, tuple(values)))
                elif words[0] == "MACRO":
                    macro = words[1]
                elif macro is not None and words[0] == "SIZE":
                    tech["sizes"][macro] = (round(float(words[1]) * units), round(float(words[3]) * units))
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == via:
                        via = None
                    elif words[1] == macro:
                        macro = None
                    elif words[1] == layer:
                        layer = None
    return tech


def read_abstract(path, units):
    """Size, pin shapes and obstructions of the one macro of an abstract."""
    abstract = {"name": None, "size": None, "obs": defaultdict(list), "pins": defaultdict(list)}
    section = None
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                abstract["name"] = words[1]
            elif words[0] == "SIZE":
                abstract["size"] = (round(float(words[1]) * units), round(float(words[3]) * units))
            elif words[0] == "PIN":
                section = "pins"
            elif words[0] == "OBS":
                section = "obs"
            elif words[0] == "LAYER" and section is not None:
                layer = words[1]
            elif words[0] == "RECT" and section is not None:
                values = [value for value in words[1:] if value not in ("MASK", ";")]
                if words[1] == "MASK":
                    values = values[1:]
                box = tuple(round(float(value) * units) for value in values[:4])
                abstract[section][layer].append(box)
    return abstract


# DEF
def def_entries(handle, end):
    """Entries of a DEF section up to END name, as token lists split at ';'."""
    tokens = []
    for line in handle:
        if line.startswith(f"END {end}"):
            return
        for token in line.replace("(", " ( ").replace(")", " ) ").split():
            if token == ";":
                yield tokens
                tokens = []
            else:
                tokens.append(token)


def points(tokens):
    return [int(value) for value in tokens if re.fullmatch(r"-?\d+", value)]


def via_from_rule(tokens):
    """Metal shapes of a DEF via given by a via rule (CUTSIZE, ROWCOL and the rest)."""
    values = {}
    index = 0
    while index < len(tokens):
        if tokens[index] == "+":
            key = tokens[index + 1]
            count = {"CUTSIZE": 2, "LAYERS": 3, "CUTSPACING": 2, "ENCLOSURE": 4, "ROWCOL": 2,
                     "ORIGIN": 2, "OFFSET": 4, "VIARULE": 1, "PATTERN": 1}.get(key, 0)
            values[key] = tokens[index + 2:index + 2 + count]
            index += 2 + count
        else:
            index += 1
    cut_x, cut_y = [int(value) for value in values["CUTSIZE"]]
    space_x, space_y = [int(value) for value in values["CUTSPACING"]]
    rows, columns = [int(value) for value in values.get("ROWCOL", ["1", "1"])]
    enclosure = [int(value) for value in values["ENCLOSURE"]]
    origin = [int(value) for value in values.get("ORIGIN", ["0", "0"])]
    offset = [int(value) for value in values.get("OFFSET", ["0", "0", "0", "0"])]
    bottom, _, top = values["LAYERS"]
    half_x = (columns * cut_x + (columns - 1) * space_x) / 2
    half_y = (rows * cut_y + (rows - 1) * space_y) / 2
    shapes = []
    for layer, grow_x, grow_y, shift_x, shift_y in ((bottom, enclosure[0], enclosure[1], offset[0], offset[1]),
                                                    (top, enclosure[2], enclosure[3], offset[2], offset[3])):
        centre_x = origin[0] + shift_x
        centre_y = origin[1] + shift_y
        shapes.append((layer, (centre_x - half_x - grow_x, centre_y - half_y - grow_y,
                               centre_x + half_x + grow_x, centre_y + half_y + grow_y)))
    return shapes


def via_from_rects(tokens):
    shapes = []
    for index, token in enumerate(tokens):
        if token == "RECT":
            values = points(tokens[index + 2:index + 10])
            shapes.append((tokens[index + 1], tuple(values[:4])))
    return shapes


def placed_box(origin, orientation, box):
    a, b, c, d = ORIENTATIONS[orientation]
    corners = [(a * x + b * y, c * x + d * y) for x in (box[0], box[2]) for y in (box[1], box[3])]
    xs = [origin[0] + x for x, _ in corners]
    ys = [origin[1] + y for _, y in corners]
    return (min(xs), min(ys), max(xs), max(ys))


def route_shapes(tokens, tech, special):
    """Wire, patch and via shapes of one net entry."""
    rule = {}
    if "NONDEFAULTRULE" in tokens:
        rule = tech["rules"].get(tokens[tokens.index("NONDEFAULTRULE") + 1], {})
    index = 0
    layer = None
    width = 0
    last = None
    in_path = False
    while index < len(tokens):
        token = tokens[index]
        if token == "+" and index + 1 < len(tokens):
            keyword = tokens[index + 1]
            index += 2
            if keyword in ROUTING_KEYWORDS:
                in_path = True
                layer = None
                last = None
            else:
                index += PLUS_VALUES.get(keyword, 1)
            continue
        if token == "NEW":
            in_path = True
            layer = None
            last = None
            index += 1
            continue
        if not in_path:
            index += 1
            continue
        if layer is None:
            layer = token
            if special:
                width = int(tokens[index + 1])
                index += 2
            else:
                # A tapered segment of a net with a wider rule takes the
                # default width, so the wider of the two is taken for all.
                width = max(tech["width"].get(layer, 0), rule.get(layer, 0))
                if width == 0:
                    cannot(f"no WIDTH for layer {layer} in the LEF files given")
                index += 1
            continue
        if token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            index = close + 1
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            if last is not None:
                half = width / 2
                yield layer, (min(last[0], x) - half, min(last[1], y) - half,
                              max(last[0], x) + half, max(last[1], y) + half)
            last = (x, y)
            continue
        if token == "RECT":
            close = tokens.index(")", index)
            values = points(tokens[index + 1:close])
            index = close + 1
            yield layer, (last[0] + values[0], last[1] + values[1], last[0] + values[2], last[1] + values[3])
            continue
        if token == "VIRTUAL":
            close = tokens.index(")", index)
            values = points(tokens[index + 1:close])
            last = (values[0], values[1])
            index = close + 1
            continue
        if token in PATH_SKIPS:
            index += 1 + PATH_SKIPS[token]
            continue
        shapes = tech["vias"].get(token)
        if shapes is None:
            cannot(f"via {token} is defined neither in the DEF nor in the LEF files given")
        for via_layer, box in shapes:
            yield via_layer, (last[0] + box[0], last[1] + box[1], last[0] + box[2], last[1] + box[3])
        index += 1


class Judge:
    """Holds each shape of the DEF to the keep-outs and to the abstract as it is read."""

    def __init__(self, report, abstract, units):
        self.report = report
        self.abstract = abstract
        self.units = units
        self.keepouts = []
        self.counts = defaultdict(int)
        self.inside = defaultdict(list)
        self.uncovered = defaultdict(list)
        self.layers = set()
        self.waiting = []

    def set_keepouts(self, placement, layer_blockages):
        # A hard placement blockage is a keep-out, and the layers that the
        # block obstructs over the same box are the ones that must stay open.
        for box in placement:
            layers = sorted({layer for layer, blocked in layer_blockages if blocked == box})
            self.report.figure("keepout", f"box {microns(box, self.units)} on {' '.join(layers) or 'no layer'}")
            if layers:
                self.keepouts.append((box, set(layers)))
        if not self.keepouts:
            cannot("the DEF has no hard placement blockage with routing blockages on the same box")
        for shape in self.waiting:
            self.shape(*shape)
        self.waiting = []

    def shape(self, kind, name, layer, box):
        # Cells and pins come ahead of the blockages in a DEF, so they wait
        # for the keep-outs. Nets must come after them.
        if not self.keepouts:
            self.waiting.append((kind, name, layer, box))
            return
        self.counts[kind] += 1
        self.layers.add(layer)
        for keepout, layers in self.keepouts:
            if layer in layers and overlaps(box, keepout):
                self.inside[layer].append(f"{name} {microns(box, self.units)}")
        rects = self.abstract["obs"].get(layer, [])
        if any(rect[0] <= box[0] and rect[1] <= box[1] and rect[2] >= box[2] and rect[3] >= box[3] for rect in rects):
            return
        pins = [rect for rect in self.abstract["pins"].get(layer, []) if overlaps(rect, box)]
        if not covered(box, rects + pins):
            self.uncovered[layer].append(f"{name} {microns(box, self.units)}")


def read_def(path, lef_paths, abstract_path, report):
    """Reads the DEF once and hands every shape of the block to a judge."""
    judge = None
    tech = None
    design = None
    placement = []
    layer_blockages = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN":
                design = words[1]
            elif words[0] == "UNITS":
                units = int(words[3])
                tech = read_lef(lef_paths, units)
                abstract = read_abstract(abstract_path, units)
                if abstract["name"] != design:
                    cannot(f"the abstract holds {abstract['name']}, the DEF {design}")
                for layer in sorted(abstract["obs"]):
                    for box in abstract["obs"][layer]:
                        report.figure("abstract", f"{layer} obstruction {microns(box, units)}")
                judge = Judge(report, abstract, units)
            elif judge is None:
                continue
            elif words[0] == "VIAS":
                for tokens in def_entries(handle, "VIAS"):
                    if len(tokens) < 2 or tokens[0] != "-":
                        continue
                    if "VIARULE" in tokens:
                        tech["vias"][tokens[1]] = via_from_rule(tokens[2:])
                    else:
                        tech["vias"][tokens[1]] = via_from_rects(tokens[2:])
            elif words[0] == "NONDEFAULTRULES":
                for tokens in def_entries(handle, "NONDEFAULTRULES"):
                    if len(tokens) < 2 or tokens[0] != "-":
                        continue
                    widths = {}
                    for index, token in enumerate(tokens[:-3]):
                        if token == "LAYER" and tokens[index + 2] == "WIDTH":
                            widths[tokens[index + 1]] = int(tokens[index + 3])
                    tech["rules"][tokens[1]] = widths
            elif words[0] == "COMPONENTS":
                # Cells count as M1 shapes over their whole outline.
                for tokens in def_entries(handle, "COMPONENTS"):
                    if len(tokens) < 3 or tokens[0] != "-":
                        continue
                    for status in ("PLACED", "FIXED", "COVER", "FIRM"):
                        if status in tokens:
                            at = tokens.index(status)
                            size = tech["sizes"].get(tokens[2])
                            if size is None:
                                cannot(f"no LEF size for cell {tokens[2]}")
                            width, height = size
                            if tokens[at + 5] in ("E", "W", "FE", "FW"):
                                width, height = height, width
                            x, y = int(tokens[at + 2]), int(tokens[at + 3])
                            judge.shape("cell", tokens[1], "M1", (x, y, x + width, y + height))
                            break
            elif words[0] == "PINS":
                for tokens in def_entries(handle, "PINS"):
                    if len(tokens) < 2 or tokens[0] != "-":
                        continue
                    pending = []
                    for index, token in enumerate(tokens):
                        if token == "LAYER":
                            values = points(tokens[index + 2:index + 10])
                            pending.append((tokens[index + 1], tuple(values[:4])))
                        elif token in ("PLACED", "FIXED", "COVER"):
                            origin = (int(tokens[index + 2]), int(tokens[index + 3]))
                            for layer, box in pending:
                                judge.shape("pin", tokens[1], layer, placed_box(origin, tokens[index + 5], box))
                            pending = []
            elif words[0] == "BLOCKAGES":
                for tokens in def_entries(handle, "BLOCKAGES"):
                    if len(tokens) < 3 or tokens[0] != "-" or "RECT" not in tokens:
                        continue
                    at = tokens.index("RECT")
                    box = tuple(points(tokens[at + 1:at + 9]))
                    if tokens[1] == "LAYER":
                        layer_blockages.append((tokens[2], box))
                    elif tokens[1] == "PLACEMENT" and "SOFT" not in tokens and "PARTIAL" not in tokens:
                        placement.append(box)
            elif words[0] in ("NETS", "SPECIALNETS"):
                if not judge.keepouts:
                    judge.set_keepouts(placement, layer_blockages)
                special = words[0] == "SPECIALNETS"
                for tokens in def_entries(handle, words[0]):
                    if tokens[:1] != ["-"]:
                        continue
                    for layer, box in route_shapes(tokens, tech, special):
                        if layer in tech["routing"]:
                            judge.shape("wire", tokens[1], layer, box)
    if judge is None:
        cannot(f"{path} has no UNITS")
    if not judge.keepouts:
        judge.set_keepouts(placement, layer_blockages)
    return judge


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", action="append", default=[], help="technology and cell LEF, for widths, vias and sizes")
    parser.add_argument("--abstract", required=True, help="the block's abstract LEF")
    parser.add_argument("def_path", help="the block's routed DEF")
    args = parser.parse_args()
    for path in args.lef + [args.abstract, args.def_path]:
        try:
            open(path).close()
        except OSError as error:
            cannot(str(error))

    report = Report()
    judge = read_def(args.def_path, args.lef, args.abstract, report)
    units = judge.units
    abstract = judge.abstract
    report.figure("layout", ", ".join(f"{count} {kind} shapes" for kind, count in sorted(judge.counts.items())))

    # ABSTRACT
    for box, layers in judge.keepouts:
        for layer in sorted(layers):
            hits = [rect for rect in abstract["obs"].get(layer, []) if overlaps(rect, box)]
            report.check("abstract", not hits, f"{layer}: {len(hits)} obstructions over the keep-out"
                         f"{examples([microns(rect, units) for rect in hits])}")
            pins = [rect for rect in abstract["pins"].get(layer, []) if overlaps(rect, box)]
            report.check("abstract", not pins, f"{layer}: {len(pins)} pin shapes in the keep-out")

    # LAYOUT
    # Wires and vias of every net, pins and cells. Wires are taken at their
    # width and run on by half of it at both ends.
    for layer in sorted({layer for _, layers in judge.keepouts for layer in layers}):
        inside = judge.inside[layer]
        report.check("layout", not inside, f"{layer}: {len(inside)} block shapes in the keep-out{examples(inside)}")

    # COVER
    # Every shape of the block must lie under an obstruction or a pin of the
    # abstract, so that an opening uncovers nothing of the block.
    for layer in sorted(judge.layers):
        uncovered = judge.uncovered[layer]
        report.check("cover", not uncovered, f"{layer}: {len(uncovered)} block shapes outside the abstract's "
                     f"obstructions and pins{examples(uncovered)}")

    if report.misses:
        print(f"check_abstract: {report.misses} misses")
        sys.exit(1)
    print("check_abstract: the abstract leaves every keep-out open and covers the block")


if __name__ == "__main__":
    main()
