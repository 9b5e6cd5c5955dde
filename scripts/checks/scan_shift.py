#!/usr/bin/env python3
import argparse
import json
import os
import re

from figures import CannotRun, figure, run, verdict
from liberty_cells import netlist_masters, netlist_models
from ports import module_ports

PATTERN_BITS = 64
PERIOD_NS = 10
CHAIN_LINE = re.compile(r"^SCAN chain\s+(\d+):\s+(\d+) flops\b")


def chain_lengths(report, chains):
    lengths = {}
    with open(report) as handle:
        for line in handle:
            match = CHAIN_LINE.match(line)
            if match:
                lengths[int(match.group(1))] = int(match.group(2))
            elif line.startswith("SCAN chain"):
                raise CannotRun(f"unreadable chain line in {report}: {line.strip()}")
    if sorted(lengths) != list(range(chains)):
        raise CannotRun(f"{report} gives chains {sorted(lengths)}, not 0 to {chains - 1}")
    return [lengths[chain] for chain in range(chains)]


# TESTBENCH
# Every clock comes from one tester clock, and every reset is held inactive.
# Scan inputs change on the falling edge and outputs are sampled there, half
# a period away from every capture.
def testbench(top, ports, lengths, clocks, held, scan):
    chains = len(lengths)
    longest = max(lengths)
    cycles = longest + PATTERN_BITS + 4
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    for direction, width, name in ports:
        lines.append(f"  logic [{width - 1}:0] {name};")
    lines += [
        "  logic tester_clk = 1'b0;",
        f"  int length [{chains}] = '{{{', '.join(map(str, lengths))}}};",
        f"  logic [{chains - 1}:0] sent [{cycles}];",
        f"  logic [{chains - 1}:0] seen [{cycles}];",
        f"  logic [15:0] lfsr [{chains}];",
        "",
        f"  {top} dut ({', '.join(f'.{name}({name})' for _, _, name in ports)});",
        "",
        f"  always #{PERIOD_NS / 2} tester_clk = ~tester_clk;",
        *[f"  assign {clock} = tester_clk;" for clock in clocks],
        "",
        "  // INPUTS",
        "  initial begin",
    ]
    for direction, width, name in ports:
        if direction == "input" and name not in clocks:
            value = {**held, scan["enable"]: "'1", scan["in"]: "'x"}.get(name, "'0")
            lines.append(f"    {name} = {value};")
    lines += [
        "  end",
        "",
        "  // SHIFT",
        "  // Each chain takes its own phase of a maximal-length sequence. The scan",
        "  // inputs stay unknown until the first bit, so no earlier value can",
        "  // reach an output before the pattern does.",
        "  initial begin",
        f"    for (int chain = 0; chain < {chains}; chain++) lfsr[chain] = 16'h1 + chain * 16'h2F1;",
        f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin",
        "      @(negedge tester_clk);",
        f"      if (cycle > 0) seen[cycle - 1] = {scan['out']};",
        f"      for (int chain = 0; chain < {chains}; chain++) begin",
        "        sent[cycle][chain] = lfsr[chain][15];",
        "        lfsr[chain] = {lfsr[chain][14:0], lfsr[chain][15] ^ lfsr[chain][14] ^ lfsr[chain][12] ^ lfsr[chain][3]};",
        "      end",
        f"      {scan['in']} = sent[cycle];",
        "    end",
        "",
        "    // JUDGE",
        "    // A chain passes when its output is unknown until exactly its length",
        "    // of shifts, then carries the pattern, or its complement, since the",
        "    // chains run through inverting flop outputs.",
        f"    for (int chain = 0; chain < {chains}; chain++) begin",
        "      int first_known;",
        "      int matched;",
        "      int inverted;",
        "      first_known = -1;",
        "      matched = 0;",
        "      inverted = 0;",
        f"      for (int cycle = 0; cycle < {cycles - 1}; cycle++)",
        "        if (first_known < 0 && !$isunknown(seen[cycle][chain])) first_known = cycle;",
        f"      for (int bit_index = 0; bit_index < {PATTERN_BITS}; bit_index++) begin",
        "        int cycle;",
        "        cycle = length[chain] - 1 + bit_index;",
        "        if (seen[cycle][chain] === sent[bit_index][chain]) matched++;",
        "        if (seen[cycle][chain] === ~sent[bit_index][chain]) inverted++;",
        "      end",
        "      $display(\"CHAIN %0d length %0d first_output_after %0d shifts matched %0d inverted %0d of %0d\",",
        f"               chain, length[chain], first_known + 1, matched, inverted, {PATTERN_BITS});",
        "    end",
        "    $display(\"SCAN SHIFT DONE\");",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def prepare(args):
    with open(args.design) as handle:
        design = json.load(handle)
    top = design["top"]
    clocks = [clock["port"] for clock in design.get("clocks") or []]
    resets = ([design["reset"]] if design.get("reset") else []) + list(design.get("more_resets") or [])
    held = {reset["port"]: "'1" if reset.get("active", "low") == "low" else "'0" for reset in resets}
    scan = {"enable": args.scan_enable, "in": args.scan_in, "out": args.scan_out}
    if None in (args.chains, *scan.values()):
        raise CannotRun("--chains, --scan-enable, --scan-in and --scan-out are needed")
    if not clocks:
        raise CannotRun(f"{args.design} lists no clocks")
    lengths = chain_lengths(args.report, args.chains)
    masters = netlist_masters(args.netlist)
    scan_flops = sum(1 for master in masters if master.startswith("SDF"))
    if scan_flops != sum(lengths):
        raise CannotRun(f"the chain report lists {sum(lengths)} flops and {args.netlist} has {scan_flops} scan flops; "
                        f"they are from different runs")
    ports = module_ports(args.netlist, top)
    names = {name for _, _, name in ports}
    for needed in (*clocks, *held, *scan.values()):
        if needed not in names:
            raise CannotRun(f"the netlist top has no port {needed}")

    # CELL MODELS
    # Macros take the project's models; every other master is a kit cell.
    os.makedirs(args.out, exist_ok=True)
    models = os.path.join(args.out, "cells.v")
    count = netlist_models(args.netlist, args.macro_model, args.liberty, models)

    bench = os.path.join(args.out, "scan_shift_tb.sv")
    with open(bench, "w") as handle:
        handle.write(testbench(top, ports, lengths, clocks, held, scan))
    with open(os.path.join(args.out, "files.f"), "w") as handle:
        handle.write("\n".join([models, *args.macro_model, args.netlist, bench]) + "\n")
    with open(os.path.join(args.out, "lengths.txt"), "w") as handle:
        handle.write(" ".join(map(str, lengths)) + "\n")
    print(f"scan_shift: {args.netlist}, {scan_flops} scan flops in {len(lengths)} chains of "
          f"{min(lengths)} to {max(lengths)}, {count} cell models")
    return 0


def judge(args):
    with open(os.path.join(args.out, "lengths.txt")) as handle:
        lengths = [int(word) for word in handle.read().split()]
    with open(args.log) as handle:
        text = handle.read()
    if "SCAN SHIFT DONE" not in text:
        raise CannotRun(f"the simulation did not finish, see {args.log}")
    results = {}
    for line in text.splitlines():
        if line.startswith("CHAIN"):
            match = re.fullmatch(r"CHAIN (\d+) length (\d+) first_output_after (-?\d+) shifts "
                                 r"matched (\d+) inverted (\d+) of (\d+)", line.strip())
            if not match:
                raise CannotRun(f"unreadable line in {args.log}: {line}")
            results[int(match.group(1))] = [int(value) for value in match.groups()[1:]]
    if sorted(results) != list(range(len(lengths))):
        raise CannotRun(f"{args.log} reports chains {sorted(results)}")

    misses = []
    passed = 0
    for chain in range(len(lengths)):
        length, first, matched, inverted, bits = results[chain]
        sense = "true" if matched == bits else "complement" if inverted == bits else "neither"
        good = length == lengths[chain] and first == length and sense != "neither"
        print(f"chain {chain:2d}: length {length}, first output after {first} shifts, pattern {sense}")
        if good:
            passed += 1
        else:
            misses.append(f"chain {chain}: {length} flops, first output after {first} shifts, "
                          f"{max(matched, inverted)} of {bits} bits as sent")
    figure("scan_chains_passed", passed)
    return verdict("scan_shift", misses)


def main():
    parser = argparse.ArgumentParser(fromfile_prefix_chars="@")
    parser.add_argument("step", choices=["prepare", "judge"])
    parser.add_argument("--out", required=True)
    parser.add_argument("--netlist")
    parser.add_argument("--report", help="the scan stage log with its 'SCAN chain' lines")
    parser.add_argument("--design", default="design.json", help="the design description: top, clocks, resets")
    parser.add_argument("--chains", type=int)
    parser.add_argument("--scan-enable")
    parser.add_argument("--scan-in")
    parser.add_argument("--scan-out")
    parser.add_argument("--macro-model", action="append", default=[])
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--log")
    args = parser.parse_args()
    return prepare(args) if args.step == "prepare" else judge(args)


run("scan_shift", main)
