#!/usr/bin/env python3
import argparse
import re
from collections import Counter

from figures import CannotRun, figure, run, verdict

LIMIT_PCT = 35.0
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def def_masters(text):
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise CannotRun("the DEF has no COMPONENTS section")
    declared = int(section.group(1))
    masters = []
    for statement in section.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise CannotRun(f"unreadable component: {statement.strip()[:80]}")
        masters.append(words[2])
    if len(masters) != declared:
        raise CannotRun(f"the DEF declares {declared} components and lists {len(masters)}")
    return masters


# A structural netlist: every statement in the top module that is not a
# declaration or an assign is one instance, 'MASTER name (...)'.
def netlist_masters(text):
    text = re.sub(r"//[^\n]*", "", text)
    modules = re.findall(r"^\s*module\s+.*?^\s*endmodule", text, re.M | re.S)
    if len(modules) != 1:
        raise CannotRun(f"expected one flat module, found {len(modules)}")
    body = modules[0].split(";", 1)[1].rsplit("endmodule", 1)[0]
    masters = []
    for statement in body.split(";"):
        words = statement.split()
        if not words or words[0] in ("input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"):
            continue
        if not re.match(r"^[A-Za-z_][\w$]*$", words[0]) or "(" not in statement:
            raise CannotRun(f"unreadable statement: {statement.strip()[:80]}")
        masters.append(words[0])
    return masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="a DEF or a flat structural Verilog netlist")
    parser.add_argument("--max-pct", type=float, default=LIMIT_PCT)
    args = parser.parse_args()

    with open(args.design) as handle:
        text = handle.read()
    masters = def_masters(text) if re.search(r"^COMPONENTS\s", text, re.M) else netlist_masters(text)

    # COUNT BY FLAVOUR
    # Macros carry no flavour tag and are left out, as are tap, fill and decap
    # cells. A standard cell whose tag is unknown stops the check.
    counts = Counter()
    others = Counter()
    for master in masters:
        match = FLAVOUR.search(master)
        if "_ASAP7_75t_" in master and not match:
            raise CannotRun(f"cell {master} has no known threshold tag")
        if not match:
            others[master] += 1
        elif not PHYSICAL.match(master):
            counts[match.group(1)] += 1
    total = sum(counts.values())
    if total == 0:
        raise CannotRun("no standard-cell instances found")

    share = 100.0 * counts["SL"] / total
    print(f"{args.design}: {total} standard cells, RVT {counts['R']}, LVT {counts['L']}, SLVT {counts['SL']}; "
          f"left out: {sum(others.values())} other instances ({', '.join(sorted(others)[:4])})")
    figure("slvt_pct", share)
    misses = []
    if share > args.max_pct:
        misses.append(f"slvt_pct {share:.2f} over {args.max_pct:.0f}")
    return verdict("slvt_share", misses)


run("slvt_share", main)
