#!/usr/bin/env python3

import argparse
import fnmatch
import gzip
import json
import os
import re
import shutil
import sys
import tomllib
from pathlib import Path


def fail(message):
    sys.exit(f"tech setup: {message}")


def expand(text):
    value = os.path.expandvars(text)
    if "$" in value:
        fail(f"unset variable in {text}")
    return value


def read_text(path):
    if path.suffix == ".gz":
        with gzip.open(path, "rt") as handle:
            return handle.read()
    return path.read_text()


def liberty_cells(text):
    return re.findall(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", text, re.M)


def lef_macros(path):
    return re.findall(r"^MACRO\s+(\S+)", path.read_text(), re.M)


def base_name(cell, tags):
    for tag in sorted(tags, key=len, reverse=True):
        suffix = "_ASAP7_75t_" + tag
        if cell.endswith(suffix):
            return cell[: -len(suffix)], tag
    fail(f"cell {cell} has no flavour tag")


def fractional_drive(base):
    # The drive is what follows the last 'x' (NAND2xp5, BUFx12f, ICGx5p33DC).
    match = re.search(r"x(\d*p?\d+)[A-Za-z]*$", base)
    if not match:
        return False
    return "p" in match.group(1)


def matches(base, patterns):
    return any(fnmatch.fnmatchcase(base, pattern) for pattern in patterns)


def tcl_list(items):
    return "{" + " ".join(items) + "}"


# EXTRACTION RULES
def read_rules(path):
    lines = path.read_text().split("\n")
    tables = {}
    index = 0
    while index < len(lines):
        words = lines[index].split()
        if len(words) >= 4 and words[0] == "Metal" and words[2] in ("OVER", "UNDER", "RESOVER"):
            key = (int(words[1]), " ".join(words[2:]))
            head = lines[index + 1].split() if index + 1 < len(lines) else []
            if head and head[0] == "DIST":
                rows = []
                index += 2
                while not lines[index].startswith("END"):
                    rows.append([float(value) for value in lines[index].split()])
                    index += 1
                tables.setdefault(key, rows)
        index += 1
    return tables


def interpolate(rows, spacing, column):
    rows = sorted(rows)
    if spacing <= rows[0][0]:
        return rows[0][column]
    for low, high in zip(rows, rows[1:]):
        if spacing <= high[0]:
            share = (spacing - low[0]) / (high[0] - low[0])
            return low[column] + share * (high[column] - low[column])
    return rows[-1][column]


def rules_rc(tables, level, pitch, width, occupancy):
    resistance_rows = tables.get((level, "RESOVER 0"))
    if not resistance_rows:
        fail(f"extraction rules give no resistance for metal {level}")
    resistance = resistance_rows[0][3]

    for key in (f"OVER {level - 1} UNDER {level + 1}", f"UNDER {level + 1}", f"OVER {level - 1}"):
        rows = tables.get((level, key))
        if rows:
            break
    else:
        fail(f"extraction rules give no capacitance for metal {level}")

    # Rows hold spacing, coupling per neighbour and ground capacitance in pF
    # per um. A lone wire is the widest spacing, a crowded one has a
    # neighbour on each side at minimum pitch. The occupancy blends the two.
    if sorted(rows)[-1][1] != 0:
        fail(f"extraction rules for metal {level} keep coupling at their widest spacing")
    spacing = pitch - width
    lone = sorted(rows)[-1][2]
    crowded = 2 * interpolate(rows, spacing, 1) + interpolate(rows, spacing, 2)
    capacitance = ((1 - occupancy) * lone + occupancy * crowded) * 1000.0
    return resistance, capacitance, lone * 1000.0, crowded * 1000.0


# Copy of the rules with the capacitance of each metal's own tables scaled,
# for estimates only. Resistance tables and other metals' tables are kept.
def scaled_rules(path, factors):
    lines = path.read_text().split("\n")
    level = None
    in_table = False
    scaled = 0
    for index, line in enumerate(lines):
        words = line.split()
        if len(words) >= 3 and words[0] == "Metal" and words[2] in ("OVER", "UNDER", "DIAGUNDER", "OVERUNDER"):
            level = int(words[1])
        elif len(words) >= 3 and words[0] == "Metal" and words[2] == "RESOVER":
            level = None
        if words[:1] == ["DIST"]:
            in_table = True
        elif words[:2] == ["END", "DIST"]:
            in_table = False
        elif in_table and level in factors and len(words) == 4:
            factor = factors[level]
            lines[index] = f"{words[0]} {float(words[1]) * factor:.6g} {float(words[2]) * factor:.6g} {words[3]}"
            scaled += 1
    if scaled == 0:
        fail(f"no capacitance table of {path} was scaled")
    return "\n".join(lines)


def read_rc_script(path):
    layers = {}
    vias = {}
    wires = {}
    for line in path.read_text().split("\n"):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        options = dict(zip(words[1::2], words[2::2]))
        if words[0] == "set_layer_rc" and "-layer" in options:
            layers[options["-layer"]] = (float(options["-resistance"]), float(options["-capacitance"]))
        elif words[0] == "set_layer_rc" and "-via" in options:
            vias[options["-via"]] = float(options["-resistance"])
        elif words[0] == "set_wire_rc":
            kind = words[1]
            rest = dict(zip(words[2::2], words[3::2]))
            wires[kind] = (float(rest["-resistance"]), float(rest["-capacitance"]))
        else:
            fail(f"{path}: line not understood: {line}")
    return layers, vias, wires


def lef_layer_geometry(path):
    geometry = {}
    text = path.read_text()
    for match in re.finditer(r"^LAYER\s+(M\d+)\s*$(.*?)^END\s+\1", text, re.M | re.S):
        body = match.group(2)
        pitch = re.search(r"^\s*PITCH\s+([\d.]+)", body, re.M)
        width = re.search(r"^\s*WIDTH\s+([\d.]+)", body, re.M)
        if pitch and width:
            geometry[match.group(1)] = (float(pitch.group(1)), float(width.group(1)))
    return geometry


# Track pitch of each routing layer along its preferred direction, in um.
def lef_track_pitches(path):
    pitches = {}
    text = path.read_text()
    for match in re.finditer(r"^LAYER\s+(M\d+)\s*$(.*?)^END\s+\1", text, re.M | re.S):
        body = match.group(2)
        direction = re.search(r"^\s*DIRECTION\s+(\w+)", body, re.M)
        pitch = re.search(r"^\s*PITCH\s+([\d.]+)(?:\s+([\d.]+))?\s*;", body, re.M)
        if direction and pitch:
            across = pitch.group(2) if pitch.group(2) and direction.group(1) == "HORIZONTAL" else pitch.group(1)
            pitches[match.group(1)] = float(across)
    return pitches


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rules", required=True, help="technology rule file (TOML)")
    parser.add_argument("--design", required=True, help="design.json of the block")
    parser.add_argument("--block-rules", help="the block's own layer RC fit and stage margins (TOML)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rules = tomllib.loads(Path(args.rules).read_text())

    # A block that has refitted the estimates from its own routed layouts
    # replaces the flow's values table by table. Nothing else may change.
    if args.block_rules:
        block_rules = tomllib.loads(Path(args.block_rules).read_text())
        for table, values in block_rules.items():
            if table not in ("rc", "margins", "clock_plan"):
                fail(f"{args.block_rules} may only give [rc], [margins] and [clock_plan], not [{table}]")
            for key, value in values.items():
                if key not in rules[table]:
                    fail(f"{args.block_rules}: [{table}] has no {key}")
                rules[table][key] = value
    design = json.loads(Path(args.design).read_text())
    out = Path(args.out)
    kit = rules["kit"]
    platform = Path(expand(kit["platform"]))
    if not platform.is_dir():
        fail(f"kit not found at {platform}")

    if out.exists():
        shutil.rmtree(out)
    (out / "lib").mkdir(parents=True)
    (out / "cells").mkdir()

    flavours = rules["vt"]
    tags = [flavour["tag"] for flavour in flavours]

    # LIBERTY
    liberty = {corner: {} for corner in kit["corners"]}
    library_cells = set()
    for corner in kit["corners"]:
        for flavour in flavours:
            files = []
            for group in kit["groups"]:
                name = group.format(vt=flavour["name"], corner=corner)
                source = platform / kit["liberty_dir"] / (name + ".lib")
                if not source.exists():
                    source = source.with_name(source.name + ".gz")
                if not source.exists():
                    fail(f"missing Liberty {name}")
                text = read_text(source)
                target = out / "lib" / (name + ".lib")
                target.write_text(text)
                files.append(str(target))
                cells = liberty_cells(text)
                if not cells:
                    fail(f"no cells read from {source}")
                library_cells.update(cells)
            liberty[corner][flavour["name"]] = files

    macro_names = design.get("macros") or []
    macro_liberty = []
    macro_lef = []
    for name in macro_names:
        lib_source = platform / kit["macro_liberty"].format(name=name)
        lef_source = platform / kit["macro_lef"].format(name=name)
        for source in (lib_source, lef_source):
            if not source.exists():
                fail(f"missing macro view {source}")
        target = out / "lib" / lib_source.name
        shutil.copyfile(lib_source, target)
        macro_liberty.append(str(target))
        macro_lef.append(str(lef_source))

    # CELL LISTS
    cell_rules = rules["cells"]
    production = []
    barred = []
    hold_only = []
    for cell in sorted(library_cells):
        base, tag = base_name(cell, tags)
        if matches(base, cell_rules["hold_only"]):
            hold_only.append(cell)
        elif cell_rules["bar_fractional_drive"] and fractional_drive(base):
            barred.append(cell)
        elif matches(base, cell_rules["bar"]):
            barred.append(cell)
        else:
            production.append(cell)

    synthesis_tags = [flavour["tag"] for flavour in flavours if flavour["synthesis"]]
    synthesis = []
    for cell in production:
        base, tag = base_name(cell, tags)
        if tag in synthesis_tags and not matches(base, cell_rules["synthesis_bar"]):
            synthesis.append(cell)

    lef_files = [platform / kit["cell_lef"].format(tag=tag) for tag in tags]
    physical = []
    for path in lef_files:
        if not path.exists():
            fail(f"missing cell LEF {path}")
        physical.extend(name for name in lef_macros(path) if name not in library_cells)
    for name in (cell_rules["tap"], *cell_rules["fill"], *cell_rules["decap"]):
        for tag in tags:
            if f"{name}_ASAP7_75t_{tag}" not in physical:
                fail(f"physical cell {name}_ASAP7_75t_{tag} not in the cell LEF")

    for cell in (cell_rules["clock_gate"], cell_rules["tie_high"][0], cell_rules["tie_low"][0]):
        if f"{cell}_ASAP7_75t_R" not in synthesis:
            fail(f"{cell} is not a synthesis cell")

    lists = {
        "production.txt": production,
        "barred.txt": barred,
        "hold_only.txt": hold_only,
        "synthesis.txt": synthesis,
        "physical.txt": sorted(physical),
    }
    for name, cells in lists.items():
        (out / "cells" / name).write_text("\n".join(cells) + "\n")

    # LAYER RC
    # Values come from the kit's extraction rules, so that estimates aim at
    # what extraction will find. Vias keep the kit's script values, which the
    # rules do not give.
    rc = rules["rc"]
    _, kit_vias, _ = read_rc_script(platform / kit["rc_script"])
    extraction = read_rules(platform / kit["extraction_rules"])
    geometry = lef_layer_geometry(platform / kit["tech_lef"])
    layer_rc = {}
    rc_lines = []
    rc_table = []
    for layer in rc["layers"]:
        if layer not in geometry:
            fail(f"no pitch or width for {layer} in the technology LEF")
        if layer not in rc["occupancy"]:
            fail(f"no occupancy for {layer}")
        pitch, width = geometry[layer]
        occupancy = rc["occupancy"][layer]
        resistance, capacitance, lone, crowded = rules_rc(extraction, int(layer[1:]), pitch, width, occupancy)
        layer_rc[layer] = (resistance, capacitance)
        rc_lines.append(f"set_layer_rc -layer {layer} -resistance {resistance:.6g} -capacitance {capacitance:.6g}")
        rc_table.append((layer, lone, crowded, occupancy, resistance, capacitance))
    for via, resistance in sorted(kit_vias.items()):
        rc_lines.append(f"set_layer_rc -via {via} -resistance {resistance:.6g}")

    # Placement sees no layers. Signal wires take the mix of global route
    # length per layer, stretched by the detour of routes over Steiner trees.
    mix = rc["signal_mix"]
    if abs(sum(mix.values()) - 1) > 0.01 or any(layer not in layer_rc for layer in mix):
        fail("signal_mix must sum to 1 over layers of the set-up")
    detour = rc["signal_detour"]
    signal_r = detour * sum(share * layer_rc[layer][0] for layer, share in mix.items())
    signal_c = detour * sum(share * layer_rc[layer][1] for layer, share in mix.items())

    # Clock nets are routed with fewer neighbours than signals, so they take
    # an occupancy of their own on the layer that the clock tree favours.
    clock_layer = rc["clock_layer"]
    if clock_layer not in geometry:
        fail(f"no pitch or width for clock layer {clock_layer}")
    clock_r, clock_c, _, _ = rules_rc(extraction, int(clock_layer[1:]), *geometry[clock_layer], rc["clock_occupancy"])
    rc_lines.append(f"set_wire_rc -signal -resistance {signal_r:.6g} -capacitance {signal_c:.6g}")
    rc_lines.append(f"set_wire_rc -clock -resistance {clock_r:.6g} -capacitance {clock_c:.6g}")
    (out / "layer_rc.tcl").write_text("\n".join(rc_lines) + "\n")

    # The wire estimates of the layout stages foretell extraction from a copy
    # of the rules whose capacitance per layer is fitted to this block's
    # extraction. Sign-off and the flow's own extraction read the kit's rules.
    forecast = rc["forecast_scale"]
    for layer in forecast:
        if layer not in layer_rc:
            fail(f"forecast_scale names {layer}, which the set-up does not have")
    estimate_rules = out / "estimate.rules"
    estimate_rules.write_text(scaled_rules(platform / kit["extraction_rules"],
                                           {int(layer[1:]): value for layer, value in forecast.items()}))
    # The placement stage scales the same layers once more by its own factor.
    stage = rc.get("forecast_stage", {})
    if set(stage) != {"place"} or not 0.5 < stage["place"] < 2:
        fail("forecast_stage must give one factor for place, between 0.5 and 2")
    estimate_place_rules = out / "estimate_place.rules"
    estimate_place_rules.write_text(scaled_rules(platform / kit["extraction_rules"],
                                                 {int(layer[1:]): value * stage["place"] for layer, value in forecast.items()}))

    with open(out / "layer_rc.csv", "w") as handle:
        handle.write("layer,lone_c,crowded_c,occupancy,r,c\n")
        for row in rc_table:
            handle.write(row[0] + "," + ",".join(f"{value:.6g}" for value in row[1:]) + "\n")
        handle.write(f"signal,,,,{signal_r:.6g},{signal_c:.6g}\n")
        handle.write(f"clock,,,,{clock_r:.6g},{clock_c:.6g}\n")

    # TCL VARIABLES
    margins = rules["margins"]
    slvt = [flavour for flavour in flavours if "max_share_pct" in flavour]
    variables = [
        f"set tech_dir {out}",
        f"set tech_lef {tcl_list([str(platform / kit['tech_lef'])] + [str(path) for path in lef_files])}",
        f"set tech_macro_lef {tcl_list(macro_lef)}",
        f"set tech_macro_liberty {tcl_list(macro_liberty)}",
        f"set tech_corners {tcl_list(kit['corners'])}",
    ]
    for corner in kit["corners"]:
        every = [path for flavour in flavours for path in liberty[corner][flavour["name"]]]
        chosen = [path for flavour in flavours if flavour["synthesis"] for path in liberty[corner][flavour["name"]]]
        variables.append(f"set tech_liberty({corner}) {tcl_list(every)}")
        variables.append(f"set tech_synthesis_liberty({corner}) {tcl_list(chosen)}")
    variables += [
        f"set tech_site {kit['site']}",
        f"set tech_tap_cell {cell_rules['tap']}_ASAP7_75t_R",
        f"set tech_fill_cells {tcl_list(f'{name}_ASAP7_75t_R' for name in cell_rules['fill'])}",
        f"set tech_decap_cells {tcl_list(f'{name}_ASAP7_75t_R' for name in cell_rules['decap'])}",
        f"set tech_tie_high {tcl_list([cell_rules['tie_high'][0] + '_ASAP7_75t_R', cell_rules['tie_high'][1]])}",
        f"set tech_tie_low {tcl_list([cell_rules['tie_low'][0] + '_ASAP7_75t_R', cell_rules['tie_low'][1]])}",
        f"set tech_clock_gate {cell_rules['clock_gate']}_ASAP7_75t_R",
        f"set tech_dont_use {tcl_list(barred + hold_only)}",
        f"set tech_hold_only {tcl_list(hold_only)}",
        f"set tech_slvt_pattern *_ASAP7_75t_{slvt[0]['tag']}",
        f"set tech_slvt_max_pct {slvt[0]['max_share_pct']}",
        f"set tech_layer_rc {out / 'layer_rc.tcl'}",
        f"set tech_estimate_rules {estimate_rules}",
        f"set tech_estimate_rules_place {estimate_place_rules}",
    ]
    fit = rc["occupancy_fit"]
    pitches = lef_track_pitches(platform / kit["tech_lef"])
    terms = []
    for layer in ("M2", "M3", "M4", "M5", "M6", "M7"):
        if layer not in fit or layer not in pitches:
            fail(f"occupancy_fit or the technology LEF lacks {layer}")
        terms += [layer, f"{pitches[layer]:g}", f"{fit[layer]:g}"]
    variables.append(f"set tech_occupancy_fit {tcl_list(terms + [str(fit['slope'])])}")
    for stage in ("place", "cts", "grt", "drt"):
        variables.append(f"set tech_setup_margin({stage}) {margins[stage]}")
    plan = rules["clock_plan"]
    for key in ("register", "port_register", "macro", "gate", "gate_registers", "gate_step", "other_register",
                "register_transition", "other_register_transition", "early_ratio", "input_hold_ratio"):
        if key not in plan:
            fail(f"clock_plan has no {key}")
        variables.append(f"set tech_clock_plan({key}) {plan[key]}")
    (out / "tech_vars.tcl").write_text("\n".join(variables) + "\n")
    shutil.copyfile(Path(__file__).with_name("load.tcl"), out / "load.tcl")
    (out / "tech.tcl").write_text(f"source {out / 'tech_vars.tcl'}\nsource {out / 'load.tcl'}\n")

    # MAKE VARIABLES
    make_lines = [f"TECH_DIR := {out}"]
    for corner in kit["corners"]:
        every = [path for flavour in flavours for path in liberty[corner][flavour["name"]]]
        chosen = [path for flavour in flavours if flavour["synthesis"] for path in liberty[corner][flavour["name"]]]
        make_lines.append(f"TECH_LIBERTY_{corner} := {' '.join(every)}")
        make_lines.append(f"TECH_SYNTHESIS_LIBERTY_{corner} := {' '.join(chosen)}")
    make_lines.append(f"TECH_MACRO_LIBERTY := {' '.join(macro_liberty)}")
    make_lines.append(f"TECH_MACRO_LEF := {' '.join(macro_lef)}")
    make_lines.append(f"TECH_LEF := {platform / kit['tech_lef']} {' '.join(str(path) for path in lef_files)}")
    make_lines.append(f"TECH_GDS := {' '.join(str(platform / kit['cell_gds'].format(tag=tag)) for tag in tags)}")
    (out / "tech.mk").write_text("\n".join(make_lines) + "\n")

    share = 100.0 * len(production) / len(library_cells)
    print(f"tech setup: {len(library_cells)} library cells, {len(production)} production "
          f"({share:.0f}%), {len(synthesis)} for synthesis, {len(hold_only)} hold only, "
          f"{len(barred)} barred, {len(macro_names)} macros")
    for layer, lone, crowded, occupancy, resistance, capacitance in rc_table:
        print(f"tech setup: {layer} r {resistance:.4g} c {capacitance:.4g} (occupancy {occupancy:.2f})")
    print(f"tech setup: signal r {signal_r:.4g} c {signal_c:.4g}, clock r {clock_r:.4g} c {clock_c:.4g}")


if __name__ == "__main__":
    main()
