#!/usr/bin/env python3
"""Cuts keep-outs out of the obstructions of a block's abstract LEF."""

import argparse
import sys


def parse_opening(text):
    layers, _, box = text.partition(":")
    values = [float(value) for value in box.split(",")]
    if not layers or len(values) != 4 or values[0] >= values[2] or values[1] >= values[3]:
        sys.exit(f"abstract_keepouts: bad opening '{text}', expected LAYER,LAYER:x0,y0,x1,y1")
    return set(layers.split(",")), values


def subtract(box, hole):
    x0, y0, x1, y1 = box
    h0, k0, h1, k1 = hole
    if h0 >= x1 or h1 <= x0 or k0 >= y1 or k1 <= y0:
        return [box]
    pieces = []
    if k0 > y0:
        pieces.append([x0, y0, x1, k0])
    if k1 < y1:
        pieces.append([x0, k1, x1, y1])
    low = max(y0, k0)
    high = min(y1, k1)
    if h0 > x0:
        pieces.append([x0, low, h0, high])
    if h1 < x1:
        pieces.append([h1, low, x1, high])
    return pieces


def number(value):
    return f"{value:.4f}".rstrip("0").rstrip(".")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--open", action="append", default=[], metavar="LAYERS:BOX",
                        help="layers and box in um to clear, for example M1,M2:10,0,20,10")
    parser.add_argument("lef")
    args = parser.parse_args()
    openings = [parse_opening(text) for text in args.open]

    with open(args.lef) as handle:
        lines = handle.readlines()

    # OBSTRUCTIONS
    # Only rectangles of the OBS section on a listed layer change. Pins and
    # every other layer are written back as they were.
    output = []
    in_obs = False
    layer = None
    cut = {}
    for line in lines:
        words = line.split()
        if words[:1] == ["OBS"]:
            in_obs = True
        elif in_obs and words[:1] == ["END"]:
            in_obs = False
        elif in_obs and words[:1] == ["LAYER"]:
            layer = words[1]
        elif in_obs and words[:1] == ["RECT"]:
            holes = [box for layers, box in openings if layer in layers]
            if holes:
                if len(words) != 6 or words[5] != ";":
                    sys.exit(f"abstract_keepouts: cannot read '{line.strip()}' on {layer}")
                pieces = [[float(value) for value in words[1:5]]]
                for hole in holes:
                    pieces = [piece for box in pieces for piece in subtract(box, hole)]
                indent = line[:len(line) - len(line.lstrip())]
                for piece in pieces:
                    output.append(f"{indent}RECT  {' '.join(number(value) for value in piece)} ;\n")
                cut[layer] = cut.get(layer, 0) + len(pieces)
                continue
        output.append(line)

    with open(args.lef, "w") as handle:
        handle.writelines(output)
    for layers, box in openings:
        opened = sorted(layer for layer in layers if layer in cut)
        print(f"ABSTRACT open {' '.join(number(value) for value in box)} on {' '.join(opened) or 'no layer'}")


if __name__ == "__main__":
    main()
