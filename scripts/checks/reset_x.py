#!/usr/bin/env python3
import argparse
import json
import os
import re

from figures import CannotRun, figure, run, verdict
from liberty_cells import module_names, netlist_models, write_models
from ports import module_ports

RESET_CYCLES = 4
WATCH_NS = 80.0
PHASE_NS = 0.37


def control_outputs(ports, control):
    return [name for direction, width, name in ports if direction == "output" and re.search(control, name)]


# CLOCK DOMAINS
# The description lists the clocks with their periods, and the resets in the
# same order, the first reset with the first clock. An output belongs to the
# first clock unless a --domain pattern gives it another.
def clock_domains(design, patterns):
    clocks = design.get("clocks") or []
    resets = ([design["reset"]] if design.get("reset") else []) + list(design.get("more_resets") or [])
    if not clocks or len(resets) != len(clocks):
        raise CannotRun(f"the design description gives {len(clocks)} clocks and {len(resets)} resets, "
                        f"not one reset for each clock")
    domains = []
    for clock, reset in zip(clocks, resets):
        domains.append({"clock": clock["port"], "period": float(clock["period_ns"]), "reset": reset["port"],
                        "release": "1'b1" if reset.get("active", "low") == "low" else "1'b0",
                        "assert": "'0" if reset.get("active", "low") == "low" else "'1", "outputs": []})
    for pattern in patterns:
        if pattern.partition("=")[0] not in [domain["clock"] for domain in domains]:
            raise CannotRun(f"--domain {pattern} names no clock of the design description")
    return domains


def assign_outputs(domains, controls, patterns):
    for name in controls:
        owner = domains[0]
        for pattern in patterns:
            clock, _, regex = pattern.partition("=")
            if re.search(regex, name):
                owner = next(domain for domain in domains if domain["clock"] == clock)
                break
        owner["outputs"].append(name)


# TESTBENCH
# Every reset is asserted from time zero with every other input at 0, and
# each is released on a falling edge after exactly its stated minimum of
# rising edges. Outputs are sampled on falling edges of their own clock from
# the last cycle of the reset on. Each clock after the first starts out of
# phase with the one before, since the clocks are asynchronous.
def testbench(top, ports, domains):
    clocks = [domain["clock"] for domain in domains]
    resets = {domain["reset"]: domain["assert"] for domain in domains}
    zero = "'0"
    controls = sum(len(domain["outputs"]) for domain in domains)
    lines = ["`timescale 1ns/1ps", "module reset_x_tb;"]
    for direction, width, name in ports:
        lines.append(f"  logic [{width - 1}:0] {name};")
    lines += [
        "  int unknown_count = 0;",
        "  int domains_done = 0;",
        "",
        f"  {top} dut ({', '.join(f'.{name}({name})' for _, _, name in ports)});",
        "",
        "  // CLOCKS",
    ]
    for index, domain in enumerate(domains):
        lines += [
            "  initial begin",
            f"    {domain['clock']} = 1'b0;",
            *([f"    #{PHASE_NS * index:g};"] if index else []),
            f"    forever #{domain['period'] / 2} {domain['clock']} = ~{domain['clock']};",
            "  end",
        ]
    lines += [
        "",
        "  // INPUTS",
        "  initial begin",
    ]
    for direction, width, name in ports:
        if direction == "input" and name not in clocks:
            lines.append(f"    {name} = {resets.get(name, zero)};")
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
    ]
    for domain in domains:
        clock = domain["clock"]
        watch = max(1, int(round(WATCH_NS / domain["period"])))
        lines += [
            "",
            f"  // {clock.upper()} DOMAIN",
            "  initial begin",
            f"    repeat ({RESET_CYCLES}) @(posedge {clock});",
            f"    @(negedge {clock});",
            f"    repeat ({watch}) begin",
            *[f"      sample(\"{name}\", {name});" for name in domain["outputs"]],
            f"      {domain['reset']} = {domain['release']};",
            f"      @(negedge {clock});",
            "    end",
            "    domains_done++;",
            "  end",
        ]
    lines += [
        "",
        "  initial begin",
        f"    wait (domains_done == {len(domains)});",
        "    foreach (first_seen[name])",
        "      $display(\"UNKNOWN %s from %0.3f to %0.3f ns in %0d samples\", name, first_seen[name], last_seen[name], samples[name]);",
        "    $display(\"RESET X DONE %0d %0d\", " + str(controls) + ", unknown_count);",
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
    controls = control_outputs(ports, args.control)
    if not controls:
        raise CannotRun(f"{top} has no control outputs")
    domains = clock_domains(design, args.domain)
    for domain in domains:
        for needed in (domain["clock"], domain["reset"]):
            if needed not in {name for _, _, name in ports}:
                raise CannotRun(f"{top} has no port {needed}")
    assign_outputs(domains, controls, args.domain)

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
        handle.write(testbench(top, ports, domains))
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
    parser = argparse.ArgumentParser(fromfile_prefix_chars="@")
    parser.add_argument("step", choices=["prepare", "judge"])
    parser.add_argument("--out", required=True)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--netlist", help="a flat netlist of the top, in place of the RTL")
    parser.add_argument("--macro-model", action="append", default=[])
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--control", default=r"(_valid|_ready)$", help="pattern of the control outputs")
    parser.add_argument("--domain", action="append", default=[],
                        help="CLOCK=PATTERN: outputs of another clock than the first")
    parser.add_argument("--log")
    args = parser.parse_args()
    return prepare(args) if args.step == "prepare" else judge(args)


run("reset_x", main)
