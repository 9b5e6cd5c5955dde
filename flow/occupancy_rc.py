#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

import numpy as np

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
FACTOR_RANGE = (0.7, 1.4)
FIT_MIN_LENGTH_UM = 20.0
C_UNITS = {"FF": 1e-15, "PF": 1e-12, "NF": 1e-9}


def fail(message):
    sys.exit(f"occupancy_rc: {message}")


# GUIDES
# Each net's global route guides as gcell boxes per layer. The gcell size is
# that of the pin boxes on M1. A box of one gcell is a via stack or a pin
# access and counts toward no layer.
def read_guides(path):
    nets = {}
    gcell = None
    name = None
    boxes = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words == ["("]:
                boxes = []
            elif words == [")"]:
                nets[name.replace("\\", "")] = boxes
            elif len(words) == 5:
                x0, y0, x1, y1 = (int(value) for value in words[:4])
                if words[4] == "M1" and gcell is None:
                    gcell = x1 - x0
                boxes.append((x0, y0, x1, y1, words[4]))
            elif len(words) == 1:
                name = words[0]
            else:
                fail(f"unreadable guide line: {line.strip()}")
    if gcell is None or not nets:
        fail(f"{path} has no pin boxes or no nets")
    return nets, gcell


# Routed neighbours per gcell on each layer, then for each net the share of
# its guide on each layer and the mean neighbour count along it.
def occupancy(nets, gcell):
    spans = defaultdict(list)
    width = height = 0
    for name, boxes in nets.items():
        for x0, y0, x1, y1, layer in boxes:
            if layer not in LAYERS:
                continue
            box = (x0 // gcell, y0 // gcell, (x1 - 1) // gcell, (y1 - 1) // gcell)
            if box[0] == box[2] and box[1] == box[3]:
                continue
            spans[name].append((layer, box))
            width = max(width, box[2] + 1)
            height = max(height, box[3] + 1)
    usage = {layer: np.zeros((width, height), np.int32) for layer in LAYERS}
    for name, items in spans.items():
        for layer, (x0, y0, x1, y1) in items:
            usage[layer][x0:x1 + 1, y0:y1 + 1] += 1
    features = {}
    for name, items in spans.items():
        cells = defaultdict(int)
        neighbours = defaultdict(float)
        for layer, (x0, y0, x1, y1) in items:
            block = usage[layer][x0:x1 + 1, y0:y1 + 1]
            cells[layer] += block.size
            neighbours[layer] += float(block.sum())
        total = sum(cells.values())
        features[name] = (total * gcell, {layer: (cells[layer] / total, neighbours[layer] / cells[layer])
                                          for layer in cells})
    return features


# Set-up values: each layer's pitch in database units and base factor, and
# one slope on the routed neighbours per track.
def read_coefficients(text):
    words = text.split()
    if len(words) != 3 * len(LAYERS) + 1:
        fail(f"coefficients need layer, pitch and base for {' '.join(LAYERS)}, then the slope")
    table = {layer: (int(pitch), float(base)) for layer, pitch, base in zip(words[0:-1:3], words[1:-1:3], words[2:-1:3])}
    if sorted(table) != sorted(LAYERS):
        fail(f"coefficients name {' '.join(sorted(table))}")
    return table, float(words[-1])


def factor(feature, table, slope, gcell):
    value = 0.0
    for layer, (share, neighbours) in feature.items():
        pitch, base = table[layer]
        value += share * (base + slope * neighbours * pitch / gcell)
    return min(max(value, FACTOR_RANGE[0]), FACTOR_RANGE[1])


# SPEF
# Net names through the name map, and the total of each net in farads.
def spef_totals(path):
    names = {}
    totals = {}
    unit = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                words = line.split()
                unit = float(words[1]) * C_UNITS[words[2].upper()]
            elif line.startswith("*D_NET"):
                words = line.split()
                totals[names.get(words[1], words[1]).replace("\\", "")] = float(words[2]) * unit
            elif re.match(r"^\*\d+\s", line):
                key, name = line.split(None, 1)
                names[key] = name.strip()
    return totals


# Scales every capacitance of a net, to ground and coupling alike, and its
# total.
def scale_spef(source, target, features, table, slope, gcell):
    names = {}
    scale = 1.0
    section = None
    scaled = 0
    with open(source) as handle, open(target, "w") as out:
        for line in handle:
            if re.match(r"^\*\d+\s", line) and section is None:
                key, name = line.split(None, 1)
                names[key] = name.strip().replace("\\", "")
            elif line.startswith("*D_NET"):
                words = line.split()
                name = names.get(words[1], words[1])
                feature = features.get(name)
                scale = factor(feature[1], table, slope, gcell) if feature else 1.0
                if scale != 1.0:
                    scaled += 1
                line = f"*D_NET {words[1]} {float(words[2]) * scale:.6g}\n"
                section = "net"
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES") or line.startswith("*END") or line.startswith("*CONN"):
                section = "net" if not line.startswith("*END") else None
            elif section == "cap" and line.strip():
                words = line.split()
                words[-1] = f"{float(words[-1]) * scale:.6g}"
                line = " ".join(words) + "\n"
            out.write(line)
    return scaled


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=["scale", "fit"])
    parser.add_argument("--guides", required=True)
    parser.add_argument("--estimate", required=True, nargs="+", help="SPEF of the global route estimate, one a scene")
    parser.add_argument("--out", nargs="+", help="scaled SPEF for each estimate (scale)")
    parser.add_argument("--coefficients", help="LAYER PITCH BASE for each layer, then the slope (scale)")
    parser.add_argument("--extracted", help="SPEF of the routed layout's extraction (fit)")
    parser.add_argument("--pitches", help="LAYER=PITCH,... in database units (fit)")
    parser.add_argument("--dbu", type=float, default=1000.0)
    args = parser.parse_args()

    nets, gcell = read_guides(args.guides)
    features = occupancy(nets, gcell)

    if args.command == "scale":
        if not args.out or len(args.out) != len(args.estimate) or not args.coefficients:
            fail("scale needs --coefficients and an --out for each --estimate")
        table, slope = read_coefficients(args.coefficients)
        for source, target in zip(args.estimate, args.out):
            count = scale_spef(source, target, features, table, slope, gcell)
            print(f"OCCUPANCY {count} of {len(nets)} nets of {source} scaled by their neighbour density")
        return

    # FIT
    # Ratio of extraction to estimate over nets with guides longer than
    # 20 um, by least squares on the share of each layer and one slope on the
    # share times neighbours per track. Pitches in database units follow
    # --pitches.
    if not args.extracted or not args.pitches:
        fail("fit needs --extracted and --pitches")
    pitches = dict(item.split("=") for item in args.pitches.split(","))
    estimate = spef_totals(args.estimate[0])
    extracted = spef_totals(args.extracted)
    rows = []
    ratios = []
    for name, (length, feature) in features.items():
        if length / args.dbu < FIT_MIN_LENGTH_UM or name not in estimate or name not in extracted:
            continue
        if estimate[name] <= 0:
            continue
        shares = [feature.get(layer, (0.0, 0.0))[0] for layer in LAYERS]
        density = sum(share * neighbours * float(pitches[layer]) / gcell
                      for layer, (share, neighbours) in feature.items())
        rows.append(shares + [density])
        ratios.append(extracted[name] / estimate[name])
    matrix = np.array(rows)
    ratios = np.array(ratios)
    solution, *_ = np.linalg.lstsq(matrix, ratios, rcond=None)
    predicted = np.clip(matrix @ solution, *FACTOR_RANGE)
    before = np.mean(np.abs(1 / ratios - 1) <= 0.1)
    after = np.mean(np.abs(predicted / ratios - 1) <= 0.1)
    print(f"fit over {len(ratios)} nets: within 10% {100 * before:.1f}% before, {100 * after:.1f}% after")
    for index, layer in enumerate(LAYERS):
        print(f"{layer} = {solution[index]:.4f}")
    print(f"slope = {solution[-1]:.4f}")

if __name__ == "__main__":
    main()
