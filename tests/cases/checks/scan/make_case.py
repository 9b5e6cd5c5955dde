#!/usr/bin/env python3
# Writes case_top.v, design.json, arguments.txt and chain_report.txt of this case: a report of 16 chains of three
# flops over a netlist in which chain 5 holds four and chain 6 two.
import json
import os

here = os.path.dirname(os.path.abspath(__file__))
built = {chain: 3 for chain in range(16)}
built[5] = 4
built[6] = 2

lines = ["// Written by make_case.py beside this file.",
         "module case_top (clk, ring_clk, rst_n, ring_rst_n, scan_en, scan_in, scan_out);",
         "  input clk;", "  input ring_clk;", "  input rst_n;", "  input ring_rst_n;", "  input scan_en;",
         "  input [15:0] scan_in;", "  output [15:0] scan_out;", "  wire low;"]
body = ["  TIELOx1_ASAP7_75t_R tie_low (.L(low));"]
for chain, count in built.items():
    previous = f"scan_in[{chain}]"
    for index in range(count):
        net = f"chain{chain}_q{index}"
        lines.append(f"  wire {net};")
        body.append(f"  SDFHx1_ASAP7_75t_R flop_{chain}_{index} (.CLK(clk), .D(low), .SE(scan_en), .SI({previous}), .QN({net}));")
        previous = net
    body.append(f"  assign scan_out[{chain}] = {previous};")
with open(os.path.join(here, "case_top.v"), "w") as handle:
    handle.write("\n".join(lines + body + ["endmodule"]) + "\n")

with open(os.path.join(here, "chain_report.txt"), "w") as handle:
    handle.write("Written by make_case.py beside this file.\n")
    for chain in range(16):
        handle.write(f"SCAN chain {chain:2d}: {3:4d} flops, flop_{chain}_0 to flop_{chain}_2\n")

with open(os.path.join(here, "design.json"), "w") as handle:
    handle.write(json.dumps({
        "note": "Written by make_case.py beside this file.",
        "top": "case_top",
        "files": [],
        "clocks": [{"port": "clk", "period_ns": 10.0}, {"port": "ring_clk", "period_ns": 10.0}],
        "reset": {"port": "rst_n", "active": "low"},
        "more_resets": [{"port": "ring_rst_n", "active": "low"}],
    }, indent=2) + "\n")

# The scan check reads one argument a line from this file.
with open(os.path.join(here, "arguments.txt"), "w") as handle:
    handle.write("\n".join(["--chains=16", "--scan-enable=scan_en", "--scan-in=scan_in", "--scan-out=scan_out"]) + "\n")
