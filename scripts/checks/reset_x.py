#!/usr/bin/env python3
import argparse
import json
import os
import re

from figures import CannotRun, figure, run, verdict
from liberty_cells import module_names, netlist_models, write_models
from ports import module_ports

CORE_PERIOD_NS = 1.25
RING_PERIOD_NS = 10.0
RESET_CYCLES = 4
CORE_WATCH_CYCLES = 64
RING_WATCH_CYCLES = 8
CONTROL = re.compile(r"(_valid|_ready|^axi_\w*valid|^axi_\w*ready|^axi_wlast)$")


def control_outputs(ports):
    return [name for direction, width, name in ports if direction == "output" and CONTROL.search(name)]


# TESTBENCH
# Both resets are asserted from time zero with every other input at 0, and
# each is released on a falling edge after exactly its stated minimum of
# rising edges. Outputs are sampled on falling edges of their own clock from
# the last cycle of the reset on. The ring clock starts out of phase with the
# core clock, since the two are asynchronous.
def testbench(top, ports, controls):
    ring = [name for name in controls if name.startswith("ring_")]
    core = [name for name in controls if not name.startswith("ring_")]
    lines = ["`timescale 1ns/1ps", "module reset_x_tb;"]
    for direction, width, name in ports:
        lines.append(f"  logic [{width - 1}:0] {name};")
    lines += [
        "  int unknown_count = 0;",
        "",
        f"  {top} dut ({', '.join(f'.{name}({name})' for _, _, name in ports)});",
        "",
        "  // CLOCKS",
        "  initial begin",
        "    clk = 1'b0;",
        f"    forever #{CORE_PERIOD_NS / 2} clk = ~clk;",
        "  end",
        "  initial begin",
        "    ring_clk = 1'b0;",
        "    #0.37;",
        f"    forever #{RING_PERIOD_NS / 2} ring_clk = ~ring_clk;",
        "  end",
        "",
        "  // INPUTS",
        "  initial begin",
    ]
    for direction, width, name in ports:
        if direction == "input" and name not in ("clk", "ring_clk"):
            lines.append(f"    {name} = '0;")
    lines += [
        "  end",
        "",
        "  real first_seen [string];",
        "  real last_seen [string];",
        "  int samples [string];",
        "",
        "  task automatic sample(string name, logic value);",
        "    if ($isunknown(value)) begin",
        "      if (!first_seen.exists(name)) begin",
        "        first_seen[name] = $realtime;",
        "        samples[name] = 0;",
        "        unknown_count++;",
        "      end",
        "      last_seen[name] = $realtime;",
        "      samples[name]++;",
        "    end",
        "  endtask",
        "",
        "  // CORE DOMAIN",
        "  initial begin",
        f"    repeat ({RESET_CYCLES}) @(posedge clk);",
        "    @(negedge clk);",
        f"    repeat ({CORE_WATCH_CYCLES}) begin",
        *[f"      sample(\"{name}\", {name});" for name in core],
        "      rst_n = 1'b1;",
        "      @(negedge clk);",
        "    end",
        "  end",
        "",
        "  // RING DOMAIN",
        "  initial begin",
        f"    repeat ({RESET_CYCLES}) @(posedge ring_clk);",
        "    @(negedge ring_clk);",
        f"    repeat ({RING_WATCH_CYCLES}) begin",
        *[f"      sample(\"{name}\", {name});" for name in ring],
        "      ring_rst_n = 1'b1;",
        "      @(negedge ring_clk);",
        "    end",
        "    foreach (first_seen[name])",
        "      $display(\"UNKNOWN %s from %0.3f to %0.3f ns in %0d samples\", name, first_seen[name], last_seen[name], samples[name]);",
        "    $display(\"RESET X DONE %0d %0d\", " + str(len(controls)) + ", unknown_count);",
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
    files = [args.netlist] if args.netlist else list(design["files"])
    if not files:
        raise CannotRun(f"{args.design} lists no RTL files")
    top_file = next((path for path in files if re.search(r"\bmodule\s+" + top + r"\b", open(path).read())), None)
    if top_file is None:
        raise CannotRun(f"no listed file holds module {top}")
    ports = module_ports(top_file, top)
    controls = control_outputs(ports)
    if not controls:
        raise CannotRun(f"{top} has no control outputs")
    for needed in ("clk", "ring_clk", "rst_n", "ring_rst_n"):
        if needed not in {name for _, _, name in ports}:
            raise CannotRun(f"{top} has no port {needed}")

    # KIT CELLS
    # A netlist takes a model of every kit cell from Liberty. So does a clock
    # gate or other kit cell that the RTL instantiates, unless the macro
    # models hold one.
    os.makedirs(args.out, exist_ok=True)
    models = [os.path.join(args.out, "cells.v")]
    if args.netlist:
        netlist_models(args.netlist, args.macro_model, args.liberty, models[0])
    else:
        used = set()
        for path in files:
            with open(path) as handle:
                used |= set(re.findall(r"^\s*(\w+_ASAP7_75t_(?:R|L|SL))\s", handle.read(), re.M))
        missing = sorted(used - module_names(args.macro_model))
        if missing:
            write_models(args.liberty, missing, models[0])
        else:
            models = []

    bench = os.path.join(args.out, "reset_x_tb.sv")
    with open(bench, "w") as handle:
        handle.write(testbench(top, ports, controls))
    with open(os.path.join(args.out, "files.f"), "w") as handle:
        handle.write("\n".join([*(f"+incdir+{path}" for path in design.get("inc", [])),
                                *models, *args.macro_model, *files, bench]) + "\n")
    print(f"reset_x: {top} from {top_file}, {len(controls)} control outputs: {' '.join(controls)}")
    return 0


def judge(args):
    with open(args.log) as handle:
        text = handle.read()
    done = re.findall(r"^RESET X DONE (\d+) (\d+)$", text, re.M)
    if len(done) != 1:
        raise CannotRun(f"the simulation did not finish, see {args.log}")
    watched, unknown = map(int, done[0])
    named = re.findall(r"^UNKNOWN (\S+) from ([\d.]+) to ([\d.]+) ns in (\d+) samples$", text, re.M)
    if len(named) != unknown or text.count("UNKNOWN ") != unknown:
        raise CannotRun(f"{args.log} names {len(named)} unknown outputs and counts {unknown}")
    for name, first, last, samples in named:
        print(f"{name} unknown from {first} to {last} ns, {samples} samples")
    print(f"reset_x: {watched} control outputs watched")
    figure("reset_x_outputs", unknown)
    misses = [f"reset_x_outputs {unknown}: {' '.join(name for name, *_ in named)}"] if unknown else []
    return verdict("reset_x", misses)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=["prepare", "judge"])
    parser.add_argument("--out", required=True)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--netlist", help="a flat netlist of the top, in place of the RTL")
    parser.add_argument("--macro-model", action="append", default=[])
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--log")
    args = parser.parse_args()
    return prepare(args) if args.step == "prepare" else judge(args)


run("reset_x", main)
