#!/usr/bin/env python3
import argparse
import csv
import os
import re
import statistics
from collections import defaultdict

from figures import CannotRun, figure, run, verdict

MIN_LENGTH_UM = 20.0
WITHIN_PCT = 10.0
WITHIN_SHARE_PCT = 90.0
LAYER_MEDIAN_PCT = 5.0
MIN_MATCHED_SHARE = 0.5
C_UNITS = {"FF": 1e-15, "PF": 1e-12, "NF": 1e-9}
SKIPPED_WORDS = {"TAPER": 0, "TAPERRULE": 1, "STYLE": 1, "SHAPE": 1, "MASK": 1}


def plain(name):
    return name.replace("\\", "")


# ROUTED LENGTH
# Wire segments of every regular net in a DEF, summed by layer. Vias, patches
# and special nets carry no length here.
def routed_lengths(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    section = re.search(r"^NETS\s+(\d+)\s*;(.*?)^END NETS", text, re.M | re.S)
    if not units or not section:
        raise CannotRun(f"{path} has no UNITS or NETS section")
    scale = float(units.group(1))
    lengths = {}
    statements = [item for item in section.group(2).split(";") if item.strip()]
    if len(statements) != int(section.group(1)):
        raise CannotRun(f"{path} declares {section.group(1)} nets and lists {len(statements)}")
    for statement in statements:
        words = statement.split()
        if words[0] != "-":
            raise CannotRun(f"unreadable net in {path}: {statement.strip()[:80]}")
        by_layer = defaultdict(float)
        parts = re.split(r"\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)\b|\bNEW\b", statement)
        for part in parts[1:]:
            part = part.split("+")[0]
            tokens = part.replace("(", " ( ").replace(")", " ) ").split()
            if not tokens:
                continue
            layer = tokens[0]
            points = []
            index = 1
            while index < len(tokens):
                token = tokens[index]
                if token in SKIPPED_WORDS:
                    index += 1 + SKIPPED_WORDS[token]
                elif token == "(":
                    close = tokens.index(")", index)
                    values = tokens[index + 1:close]
                    if len(values) not in (2, 3):
                        raise CannotRun(f"unreadable point in net {words[1]}: {' '.join(tokens)}")
                    previous = points[-1] if points else (None, None)
                    x = previous[0] if values[0] == "*" else int(values[0])
                    y = previous[1] if values[1] == "*" else int(values[1])
                    if x is None or y is None:
                        raise CannotRun(f"a '*' without a point before it in net {words[1]}")
                    points.append((x, y))
                    index = close + 1
                elif token in ("RECT", "VIRTUAL"):
                    break
                else:
                    index += 1
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                by_layer[layer] += (abs(x1 - x0) + abs(y1 - y0)) / scale
        lengths[plain(words[1])] = dict(by_layer)
    return lengths


# SPEF
# Total capacitance of each net, in farads, through the name map if any.
def spef_totals(path):
    totals = {}
    names = {}
    unit = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                words = line.split()
                if len(words) != 3 or words[2].upper() not in C_UNITS:
                    raise CannotRun(f"unreadable {line.strip()} in {path}")
                unit = float(words[1]) * C_UNITS[words[2].upper()]
            elif line.startswith("*D_NET"):
                words = line.split()
                if len(words) != 3 or unit is None:
                    raise CannotRun(f"unreadable {line.strip()} in {path}")
                name = names.get(words[1], words[1])
                totals[plain(name)] = float(words[2]) * unit
            elif re.match(r"^\*\d+\s", line):
                key, name = line.split(None, 1)
                names[key] = name.strip()
    if not totals:
        raise CannotRun(f"{path} has no nets")
    return totals


def percent(share):
    return 100.0 * share


def compare(stage, estimate, extracted, lengths):
    rows = []
    long_nets = [name for name, layers in lengths.items() if sum(layers.values()) > MIN_LENGTH_UM]
    absent = []
    for name in long_nets:
        if name not in extracted:
            raise CannotRun(f"routed net {name} is not in the extraction")
        if name not in estimate:
            absent.append(name)
            continue
        if extracted[name] <= 0:
            raise CannotRun(f"net {name} has no extracted capacitance")
        layers = lengths[name]
        layer = max(layers, key=layers.get)
        error = (estimate[name] - extracted[name]) / extracted[name]
        rows.append((name, layer, sum(layers.values()), estimate[name], extracted[name], error))
    if len(rows) < MIN_MATCHED_SHARE * len(long_nets) or not rows:
        raise CannotRun(f"{stage}: only {len(rows)} of {len(long_nets)} nets over {MIN_LENGTH_UM:.0f} um "
                        f"are in the estimate")
    return rows, len(long_nets), absent


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="the routed DEF")
    parser.add_argument("--extracted", required=True, help="SPEF from extraction of the routed layout")
    parser.add_argument("--stage", action="append", required=True, help="NAME=SPEF of the estimate at that stage")
    parser.add_argument("--csv", required=True)
    args = parser.parse_args()

    lengths = routed_lengths(args.def_file)
    extracted = spef_totals(args.extracted)
    misses = []
    table = []
    nets_out = []
    for item in args.stage:
        stage, _, path = item.partition("=")
        if not path:
            raise CannotRun(f"--stage {item} is not NAME=SPEF")
        rows, long_count, absent = compare(stage, spef_totals(path), extracted, lengths)
        print(f"{stage}: {len(rows)} of {long_count} nets over {MIN_LENGTH_UM:.0f} um compared, "
              f"{len(absent)} not yet present at this stage")

        groups = defaultdict(list)
        for row in rows:
            groups["all"].append(row)
            groups[row[1]].append(row)
        for layer in ["all"] + sorted(name for name in groups if name != "all"):
            errors = [row[5] for row in groups[layer]]
            within = percent(sum(1 for error in errors if abs(error) <= WITHIN_PCT / 100) / len(errors))
            median = percent(statistics.median(errors))
            median_abs = percent(statistics.median(abs(error) for error in errors))
            table.append([stage, layer, len(errors), f"{within:.1f}", f"{median:.2f}", f"{median_abs:.2f}"])
            if layer == "all":
                figure(f"cap_within10_pct_{stage}", within)
                figure(f"cap_median_err_pct_{stage}", median)
                if within < WITHIN_SHARE_PCT:
                    misses.append(f"cap_within10_pct_{stage} {within:.1f} under {WITHIN_SHARE_PCT:.0f}")
            else:
                figure(f"cap_median_err_pct_{layer}_{stage}", median)
                if abs(median) > LAYER_MEDIAN_PCT:
                    misses.append(f"cap_median_err_pct_{layer}_{stage} {median:.2f} beyond {LAYER_MEDIAN_PCT:.0f} "
                                  f"({len(errors)} nets)")
        nets_out += [[stage, *row[:3], row[3] * 1e15, row[4] * 1e15, percent(row[5])] for row in rows]

    os.makedirs(os.path.dirname(os.path.abspath(args.csv)), exist_ok=True)
    with open(args.csv, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["stage", "layer", "nets", "within10_pct", "median_err_pct", "median_abs_err_pct"])
        writer.writerows(table)
    nets_csv = os.path.splitext(args.csv)[0] + "_nets.csv"
    with open(nets_csv, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["stage", "net", "layer", "length_um", "estimate_ff", "extracted_ff", "error_pct"])
        writer.writerows([row[:3] + [f"{row[3]:.1f}", f"{row[4]:.3f}", f"{row[5]:.3f}", f"{row[6]:.2f}"]
                          for row in nets_out])
    print(f"cap_compare: {args.csv}, {nets_csv}")
    return verdict("cap_compare", misses)


run("cap_compare", main)
