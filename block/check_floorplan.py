#!/usr/bin/env python3
"""Holds a layout (DEF) and the flow's settings to the floorplan and scan targets."""

import argparse
import glob
import os
import re
import sys
from collections import defaultdict

# TARGETS
UTILIZATION = 54.0
UTILIZATION_TOLERANCE = 1.0
ASPECT = 1.4
ASPECT_TOLERANCE = 0.02
KEEPOUT = 35.0
CHANNEL = 8.0
CHAIN_COUNT = 16
CHAIN_SPREAD = 0.10
SIGNAL_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_LAYERS = ["M8", "M9"]
BLOCKED_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
PIN_LAYERS = {"north": "M5", "south": "M5", "east": "M4", "west": "M4"}
MACROS = {
    "fakeram_256x128": 8,
    "fakeram7_64x256": 2,
    "fakeregfile_64x64": 2,
    "fakeregfile_128x64": 2,
}
PIN_SIDES = [
    (r"^(post_|plane_up|scan_|clk$|rst_n$)", "north"),
    (r"^(ack\d|reissue\d)", "east"),
    (r"^(axi_|ring_)", "west"),
]
TRACK_Y = 0.048
SITE_X = 0.054

RULES = ["settings", "size", "keepout", "pins", "macros", "chains", "layers"]


class Report:
    def __init__(self):
        self.misses = []

    def figure(self, rule, text):
        print(f"{rule:9s} {text}")

    def check(self, rule, ok, text):
        print(f"{rule:9s} {'ok  ' if ok else 'MISS'} {text}")
        if not ok:
            self.misses.append(f"{rule}: {text}")


# LEF
def read_lef(paths):
    masters = {}
    name = None
    pin = None
    for path in paths:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "class": "", "pins": defaultdict(list)}
                elif name is None:
                    continue
                elif words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and not masters[name]["class"]:
                    masters[name]["class"] = " ".join(w for w in words[1:] if w != ";")
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "RECT" and pin is not None:
                    values = [float(w) for w in words[1:5]]
                    masters[name]["pins"][pin].append(values)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "OBS":
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return masters


# DEF
def read_def(path):
    design = {
        "die": None, "rows": [], "components": {}, "pins": {}, "blockages": [],
        "special": defaultdict(list), "nets": {}, "wires": [],
    }
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = [int(v) / units for v in die.groups()]
    for row in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                           text, re.M):
        x, y, orient, count_x, count_y, step_x, step_y = row.groups()
        design["rows"].append((int(x) / units, int(y) / units, orient, int(count_x), int(step_x) / units))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            words = entry.split()
            if len(words) < 3 or words[0] != "-":
                continue
            component = {"master": words[2], "status": "UNPLACED", "at": None, "orient": None}
            match = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
            if match:
                component["status"] = match.group(1)
                component["at"] = (int(match.group(2)) / units, int(match.group(3)) / units)
                component["orient"] = match.group(4)
            design["components"][words[1]] = component

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            words = entry.split()
            if len(words) < 2 or words[0] != "-":
                continue
            pin = {"net": None, "layer": None, "rect": None, "at": None, "special": "+ SPECIAL" in entry}
            match = re.search(r"\+\s+NET\s+(\S+)", entry)
            if match:
                pin["net"] = match.group(1)
            match = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            if match:
                pin["layer"] = match.group(1)
                pin["rect"] = [int(v) / units for v in match.groups()[1:]]
            match = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            if match:
                pin["at"] = (int(match.group(2)) / units, int(match.group(3)) / units)
            design["pins"][words[1]] = pin

    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            words = entry.split()
            if len(words) < 2 or words[0] != "-":
                continue
            rect = re.search(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            if not rect:
                continue
            box = [int(v) / units for v in rect.groups()]
            if words[1] == "LAYER":
                design["blockages"].append(("routing", words[2], box, False))
            elif words[1] == "PLACEMENT":
                design["blockages"].append(("placement", None, box, "SOFT" in entry or "PARTIAL" in entry))

    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            words = entry.split()
            if len(words) < 2 or words[0] != "-":
                continue
            for layer, width, x0, y0, x1, y1 in re.findall(
                    r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+\+\s+SHAPE\s+\S+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\*|-?\d+)\s+(\*|-?\d+)",
                    entry):
                x1 = x0 if x1 == "*" else x1
                y1 = y0 if y1 == "*" else y1
                half = int(width) / 2
                xs = sorted([int(x0), int(x1)])
                ys = sorted([int(y0), int(y1)])
                if xs[0] == xs[1]:
                    box = [xs[0] - half, ys[0], xs[1] + half, ys[1]]
                else:
                    box = [xs[0], ys[0] - half, xs[1], ys[1] + half]
                design["special"][words[1]].append((layer, [v / units for v in box]))

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";\n"):
            words = entry.split()
            if len(words) < 2 or words[0] != "-":
                continue
            connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])
            design["nets"][words[1]] = [(c, p) for c, p in connections]
            for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", entry):
                design["wires"].append((words[1], layer))
    return design


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covers(outer, inner, slack=1e-3):
    return (outer[0] <= inner[0] + slack and outer[1] <= inner[1] + slack
            and outer[2] >= inner[2] - slack and outer[3] >= inner[3] - slack)


def component_box(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    x, y = component["at"]
    return [x, y, x + width, y + height]


def on_grid(value, step):
    return abs(value / step - round(value / step)) < 1e-6


def core_box(design):
    rows = design["rows"]
    x0 = min(r[0] for r in rows)
    y0 = min(r[1] for r in rows)
    x1 = max(r[0] + r[3] * r[4] for r in rows)
    y1 = max(r[1] for r in rows) + 0.27
    return [x0, y0, x1, y1]


def keepout_box(core):
    return [core[2] - KEEPOUT, core[1], core[2], core[1] + KEEPOUT]


# RULES
def check_settings(report, flow, block):
    scripts = sorted(glob.glob(os.path.join(flow, "*.tcl")))
    block_scripts = sorted(glob.glob(os.path.join(block, "*.tcl")))
    report.check("settings", len(scripts) > 0, f"{len(scripts)} flow scripts read from {flow}")
    report.check("settings", len(block_scripts) > 0, f"{len(block_scripts)} block scripts read from {block}")
    text = {os.path.basename(p): open(p).read() for p in scripts}
    settings = "\n".join(open(p).read() for p in block_scripts)
    expected = {
        "utilization": str(UTILIZATION / 100), "aspect": str(ASPECT),
        "keepout": str(KEEPOUT), "channel": str(CHANNEL),
    }
    for name, value in expected.items():
        match = re.search(rf"^set {name} (\S+)", settings, re.M)
        found = match.group(1) if match else None
        report.check("settings", found is not None and float(found) == float(value),
                     f"block sets {name} {found}, target {value}")
    match = re.search(r"^set chain_count (\d+)", settings, re.M)
    found = int(match.group(1)) if match else None
    report.check("settings", found == CHAIN_COUNT, f"block sets chain_count {found}, target {CHAIN_COUNT}")

    # The stages take their routing layers from the block settings.
    layers = {}
    for name in ("signal_layers", "clock_layers"):
        match = re.search(rf"^set {name} (\S+)", settings, re.M)
        if match:
            layers[name] = match.group(1)
    layer_settings = []
    for name, body in sorted(text.items()) + [("block", settings)]:
        for match in re.finditer(r"set_routing_layers\s+(.*)", body):
            setting = match.group(1).strip()
            for variable, value in layers.items():
                setting = setting.replace("$" + variable, value)
            layer_settings.append((name, setting))
    report.check("settings", len(layer_settings) > 0, f"{len(layer_settings)} set_routing_layers lines")
    for name, setting in layer_settings:
        signal = re.search(r"-signal\s+(\S+)", setting)
        clock = re.search(r"-clock\s+(\S+)", setting)
        ok = signal is not None and signal.group(1) == "M2-M7"
        if clock:
            low, high = clock.group(1).split("-")
            ok = ok and low in SIGNAL_LAYERS and high in SIGNAL_LAYERS
        report.check("settings", ok, f"{name}: set_routing_layers {setting}")
    stripes = set(re.findall(r"add_pdn_stripe\s.*-layer\s+(M\d)", settings))
    report.check("settings", all(layer in stripes for layer in SUPPLY_LAYERS),
                 f"power grid layers {' '.join(sorted(stripes))} include {' '.join(SUPPLY_LAYERS)}")


def check_size(report, design, masters, stage):
    die = design["die"]
    core = core_box(design)
    width = core[2] - core[0]
    height = core[3] - core[1]
    report.figure("size", f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, "
                          f"core {width:.3f} x {height:.3f} um")
    report.check("size", abs(width / height - ASPECT) <= ASPECT_TOLERANCE,
                 f"core aspect {width / height:.3f}, target {ASPECT} +- {ASPECT_TOLERANCE}")
    cells = taps = macros = 0.0
    unknown = set()
    for component in design["components"].values():
        master = masters.get(component["master"])
        if master is None:
            unknown.add(component["master"])
            continue
        area = master["size"][0] * master["size"][1]
        if master["class"].startswith("BLOCK"):
            macros += area
        elif "WELLTAP" in master["class"] or component["master"].startswith("TAPCELL"):
            taps += area
        else:
            cells += area
    report.check("size", not unknown, f"{len(unknown)} masters without a LEF {sorted(unknown)[:5]}")
    free = width * height - KEEPOUT * KEEPOUT
    utilization = 100.0 * (cells + taps + macros) / free
    report.figure("size", f"cells {cells:.1f} um2, taps {taps:.1f} um2, macros {macros:.1f} um2, "
                          f"core less keep-out {free:.1f} um2")
    if stage == "floorplan":
        report.check("size", abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
                     f"utilization {utilization:.2f}%, target {UTILIZATION} +- {UTILIZATION_TOLERANCE}%")
    else:
        report.figure("size", f"utilization {utilization:.2f}% (held to {UTILIZATION}% at the floorplan only)")


def check_keepout(report, design, masters):
    core = core_box(design)
    keepout = keepout_box(core)
    report.figure("keepout", f"box {keepout[0]:.3f} {keepout[1]:.3f} {keepout[2]:.3f} {keepout[3]:.3f}")
    placement = [b for b in design["blockages"] if b[0] == "placement" and not b[3] and covers(b[2], keepout)]
    report.check("keepout", len(placement) > 0, "hard placement blockage over the keep-out")
    for layer in BLOCKED_LAYERS:
        found = any(b[0] == "routing" and b[1] == layer and covers(b[2], keepout) for b in design["blockages"])
        report.check("keepout", found, f"routing blockage on {layer}")
    inside = [name for name, c in design["components"].items()
              if c["at"] is not None and c["master"] in masters
              and overlaps(component_box(c, masters), keepout)]
    report.check("keepout", not inside, f"{len(inside)} cells in the keep-out {inside[:5]}")
    rows = [r for r in design["rows"]
            if overlaps([r[0], r[1], r[0] + r[3] * r[4], r[1] + 0.27], keepout)]
    report.check("keepout", not rows, f"{len(rows)} rows cross the keep-out")
    supply = [(net, layer) for net, shapes in design["special"].items() for layer, box in shapes
              if layer in BLOCKED_LAYERS and overlaps(box, keepout)]
    report.check("keepout", not supply, f"{len(supply)} supply shapes below M8 in the keep-out")
    pins = [name for name, pin in design["pins"].items()
            if pin["at"] and not pin["special"] and overlaps(
                [pin["at"][0] - 0.1, pin["at"][1] - 0.1, pin["at"][0] + 0.1, pin["at"][1] + 0.1], keepout)]
    report.check("keepout", not pins, f"{len(pins)} pins in the keep-out")


def pin_side(pin, die):
    x, y = pin["at"]
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def check_pins(report, design):
    die = design["die"]
    core = core_box(design)
    keep_top = core[1] + KEEPOUT
    counts = defaultdict(int)
    faults = []
    for name, pin in design["pins"].items():
        if pin["special"]:
            continue
        if pin["at"] is None:
            faults.append(f"{name} unplaced")
            continue
        want = next((side for pattern, side in PIN_SIDES if re.match(pattern, name)), None)
        if want is None:
            faults.append(f"{name} belongs to no interface")
            continue
        side = pin_side(pin, die)
        counts[(want, side)] += 1
        if side != want:
            faults.append(f"{name} on {side}, wants {want}")
        if pin["layer"] != PIN_LAYERS[side]:
            faults.append(f"{name} on {pin['layer']}, wants {PIN_LAYERS[side]}")
        if want == "east" and pin["at"][1] < keep_top:
            faults.append(f"{name} beside the keep-out")
    for (want, side), count in sorted(counts.items()):
        report.figure("pins", f"{count} pins of the {want} interfaces on the {side} edge")
    report.check("pins", not faults, f"{len(faults)} pin faults {faults[:5]}")


def pins_edge(master, orient):
    width = master["size"][0]
    xs = [rect[0] for name, rects in master["pins"].items() if name not in ("VDD", "VSS") for rect in rects]
    west = sum(1 for x in xs if x < width / 2)
    side = "west" if west >= len(xs) / 2 else "east"
    if orient in ("FN", "S"):
        side = "east" if side == "west" else "west"
    return side


def check_macros(report, design, masters):
    core = core_box(design)
    keepout = keepout_box(core)
    centre_x = (core[0] + core[2]) / 2
    centre_y = (core[1] + core[3]) / 2
    width = core[2] - core[0]
    height = core[3] - core[1]
    found = defaultdict(list)
    for name, component in design["components"].items():
        if component["master"] in MACROS:
            found[component["master"]].append((name, component))
    boxes = []
    for master_name, count in MACROS.items():
        report.check("macros", len(found[master_name]) == count,
                     f"{len(found[master_name])} instances of {master_name}, expected {count}")
        for name, component in found[master_name]:
            if component["at"] is None:
                report.check("macros", False, f"{name} is not placed")
                continue
            box = component_box(component, masters)
            boxes.append((name, box))
            report.check("macros", component["status"] in ("FIXED", "FIRM", "PLACED")
                         and component["orient"] in ("N", "FN"),
                         f"{name} {component['status']} {component['orient']} at {box[0]:.3f} {box[1]:.3f}")
            report.check("macros", covers(core, box) and not overlaps(box, keepout),
                         f"{name} inside the core and clear of the keep-out")
            report.check("macros", on_grid(box[1], TRACK_Y) and on_grid(box[0], SITE_X),
                         f"{name} origin on the M4 track pitch in y and the site in x")
    for i, (name_a, box_a) in enumerate(boxes):
        for name_b, box_b in boxes[i + 1:]:
            if overlaps(box_a, box_b):
                report.check("macros", False, f"{name_a} overlaps {name_b}")

    # Banks: one row on the south edge, west of the keep-out, mirrored pairs
    banks = sorted(found["fakeram_256x128"], key=lambda item: item[1]["at"][0] if item[1]["at"] else 0)
    if len(banks) == 8 and all(c["at"] for _, c in banks):
        south = all(abs(c["at"][1] - core[1]) < 1e-3 for _, c in banks)
        report.check("macros", south, "banks flush with the south core edge")
        east_end = max(component_box(c, masters)[2] for _, c in banks)
        report.check("macros", east_end <= keepout[0] + 1e-3, f"bank row ends at {east_end:.3f}, keep-out at {keepout[0]:.3f}")
        for pair in range(4):
            (name_w, west), (name_e, east) = banks[2 * pair], banks[2 * pair + 1]
            box_w = component_box(west, masters)
            box_e = component_box(east, masters)
            gap = box_e[0] - box_w[2]
            facing = (pins_edge(masters[west["master"]], west["orient"]) == "east"
                      and pins_edge(masters[east["master"]], east["orient"]) == "west")
            report.check("macros", facing and CHANNEL - 1e-3 <= gap < CHANNEL + SITE_X + 1e-3,
                         f"bank pair {pair}: pins face a {gap:.3f} um channel ({west['orient']} {east['orient']})")

    # Fill staging buffers: north-west, flush west, pins east
    for name, component in found["fakeram7_64x256"]:
        if component["at"] is None:
            continue
        box = component_box(component, masters)
        ok = (abs(box[0] - core[0]) < 1e-3 and (box[1] + box[3]) / 2 >= centre_y
              and pins_edge(masters[component["master"]], component["orient"]) == "east")
        report.check("macros", ok, f"{name} north-west, flush west, pins east")

    # Tag arrays at the north centre, slot-state arrays at the centre
    for master_name, where in (("fakeregfile_64x64", "north"), ("fakeregfile_128x64", "centre")):
        for name, component in found[master_name]:
            if component["at"] is None:
                continue
            box = component_box(component, masters)
            mid_x = (box[0] + box[2]) / 2
            mid_y = (box[1] + box[3]) / 2
            ok = abs(mid_x - centre_x) <= 0.1 * width
            if where == "north":
                ok = ok and mid_y >= core[1] + 0.75 * height
            else:
                ok = ok and abs(mid_y - centre_y) <= 0.2 * height
            report.check("macros", ok, f"{name} at the {where} ({mid_x:.1f}, {mid_y:.1f})")


def trace_chains(design):
    pin_net = {}
    for net, connections in design["nets"].items():
        for component, pin in connections:
            pin_net[(component, pin)] = net
    components = design["components"]

    def next_stage(net, seen):
        # scan inputs reached from a net, through buffers and inverters
        found = []
        for component, pin in design["nets"].get(net, []):
            if component == "PIN":
                if pin.startswith("scan_out"):
                    found.append(("out", pin))
                continue
            master = components[component]["master"]
            if pin == "SI":
                found.append(("flop", component))
            elif master.startswith("DLL") and pin == "D":
                found.append(("lockup", component))
            elif re.match(r"^(BUF|HB|INV|CKINV)", master) and pin == "A" and component not in seen:
                seen.add(component)
                out = pin_net.get((component, "Y"))
                if out:
                    found += next_stage(out, seen)
        return found

    chains = {}
    for index in range(CHAIN_COUNT):
        port = f"scan_in[{index}]"
        net = next((n for n, conns in design["nets"].items() if ("PIN", port) in conns), None)
        flops = lockups = 0
        end = None
        visited = set()
        while net is not None:
            stages = [s for s in next_stage(net, set()) if s[1] not in visited]
            if len(stages) != 1:
                end = f"{len(stages)} scan loads on {net}"
                break
            kind, name = stages[0]
            visited.add(name)
            if kind == "out":
                end = name
                break
            if kind == "lockup":
                lockups += 1
                net = pin_net.get((name, "Q"))
                continue
            flops += 1
            net = pin_net.get((name, "QN")) or pin_net.get((name, "Q"))
        chains[index] = (flops, lockups, end)
    return chains


def check_chains(report, design):
    scan_flops = [n for n, c in design["components"].items() if c["master"].startswith("SDF")]
    plain = [n for n, c in design["components"].items()
             if re.match(r"^DFF", c["master"])]
    report.figure("chains", f"{len(scan_flops)} scan flops")
    report.check("chains", not plain, f"{len(plain)} flops without scan {plain[:5]}")
    chains = trace_chains(design)
    lengths = []
    for index, (flops, lockups, end) in chains.items():
        ok = end == f"scan_out[{index}]"
        report.check("chains", ok, f"chain {index}: {flops} flops, {lockups} lockup latches, ends at {end}")
        lengths.append(flops)
    if lengths and min(lengths) > 0:
        spread = max(lengths) / min(lengths) - 1
        report.check("chains", spread <= CHAIN_SPREAD,
                     f"chain lengths {min(lengths)} to {max(lengths)}, spread {100 * spread:.1f}%, limit {100 * CHAIN_SPREAD:.0f}%")
    else:
        report.check("chains", False, "no chain could be traced")
    total = sum(lengths)
    report.check("chains", total == len(scan_flops), f"{total} of {len(scan_flops)} scan flops in chains")
    report.check("chains", sum(c[1] for c in chains.values()) <= 1, "at most one lockup latch")


def check_layers(report, design):
    supply_layers = sorted({layer for shapes in design["special"].values() for layer, _ in shapes})
    report.figure("layers", f"supply shapes on {' '.join(supply_layers)}")
    report.check("layers", all(layer in supply_layers for layer in SUPPLY_LAYERS),
                 f"supply grid reaches {' '.join(SUPPLY_LAYERS)}")
    wrong = sorted({(net, layer) for net, layer in design["wires"]
                    if layer not in SIGNAL_LAYERS and not layer.startswith("V")})
    report.figure("layers", f"{len(design['wires'])} signal wire segments")
    report.check("layers", not wrong, f"{len(wrong)} signal wires outside {SIGNAL_LAYERS[0]}-{SIGNAL_LAYERS[-1]} {wrong[:5]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=[], help="technology, cell and macro LEF files")
    parser.add_argument("--flow", default=os.path.join(os.path.dirname(__file__), "..", "flow"))
    parser.add_argument("--block", default=os.path.dirname(os.path.abspath(__file__)))
    parser.add_argument("--stage", choices=["floorplan", "scan", "place", "route"], default="place")
    parser.add_argument("--only", default=",".join(RULES), help="comma-separated rules")
    arguments = parser.parse_args()

    rules = arguments.only.split(",")
    unknown = [r for r in rules if r not in RULES]
    if unknown or not arguments.lef:
        parser.error(f"unknown rules {unknown}" if unknown else "no LEF given")
    masters = read_lef(arguments.lef)
    design = read_def(arguments.def_file)
    if not design["rows"]:
        print("check_floorplan: the DEF has no rows", file=sys.stderr)
        return 1
    report = Report()
    print(f"check_floorplan: {arguments.def_file}, stage {arguments.stage}, rules {' '.join(rules)}")
    if "settings" in rules:
        check_settings(report, arguments.flow, arguments.block)
    if "size" in rules:
        check_size(report, design, masters, arguments.stage)
    if "keepout" in rules:
        check_keepout(report, design, masters)
    if "pins" in rules:
        check_pins(report, design)
    if "macros" in rules:
        check_macros(report, design, masters)
    if "chains" in rules:
        if arguments.stage == "floorplan":
            report.figure("chains", "not stitched before the scan stage; not checked")
        else:
            check_chains(report, design)
    if "layers" in rules:
        check_layers(report, design)
    if report.misses:
        print(f"check_floorplan: {len(report.misses)} misses")
        return 1
    print("check_floorplan: all targets met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
