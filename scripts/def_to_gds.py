"""Merge a routed DEF with the cell layouts into one GDS, with KLayout."""

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db


def macro_names(lef_paths):
    names = set()
    for path in lef_paths:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*MACRO\s+(\S+)", line)
                if match:
                    names.add(match.group(1))
    return names


def layer_map_of(lyt_path):
    # The LEF and DEF reader's layer map is the one of the kit's technology
    # file, so names and datatypes (pins on 251) follow the kit's own view.
    root = ElementTree.parse(lyt_path).getroot()
    text = root.find("reader-options/lefdef/layer-map")
    if text is None or not text.text:
        sys.exit(f"def_to_gds: no LEF/DEF layer map in {lyt_path}")
    entries = re.findall(r"'([^']+)'", text.text)
    layer_map = db.LayerMap()
    for number, entry in enumerate(entries):
        name, target = [part.strip() for part in entry.split(":")]
        layer, datatype = [int(part) for part in target.split("/")]
        layer_map.map(db.LayerInfo(name), number, db.LayerInfo(layer, datatype, name))
    return layer_map


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--gds", action="append", required=True)
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that may have no layout")
    parser.add_argument("--top", required=True)
    parser.add_argument("def_path")
    parser.add_argument("out")
    args = parser.parse_args()

    # DEF AND LEF
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.produce_pins = True
    config.pins_suffix = ".PIN"
    config.pins_datatype = 251
    config.produce_labels = True
    config.produce_obstructions = False
    config.produce_blockages = False
    config.layer_map = layer_map_of(args.lyt)
    config.create_other_layers = False
    # The layout takes the database unit of the cell GDS, so that the DEF's
    # coordinates are scaled once, on reading, and the cells merge unscaled.
    probe = db.Layout()
    probe.read(args.gds[0])
    config.dbu = probe.dbu
    layout = db.Layout()
    layout.dbu = probe.dbu
    layout.read(args.def_path, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"def_to_gds: no cell {args.top} in {args.def_path}")

    # CELL LAYOUTS
    # The cells made from LEF views are emptied and filled from the kit's
    # GDS. Vias of the DEF stay as they are.
    library = macro_names(args.lef)
    used = {layout.cell(index).name for index in top.called_cells()}
    for name in used & library:
        layout.cell(name).clear_shapes()
    for path in args.gds:
        layout.read(path)

    # Cells that the GDS files brought in but the design does not use.
    used_indexes = set(top.called_cells()) | {top.cell_index()}
    for index in [cell.cell_index() for cell in layout.each_cell()]:
        if index not in used_indexes:
            layout.delete_cell(index)

    allow = re.compile(args.allow_empty) if args.allow_empty else None
    missing = []
    for name in sorted(used & library):
        cell = layout.cell(name)
        if cell.is_empty() and not (allow and allow.fullmatch(name)):
            missing.append(name)
        elif cell.is_empty():
            print(f"def_to_gds: {name} has no layout and stays a black box")
    if missing:
        sys.exit(f"def_to_gds: no layout for {', '.join(missing)}")

    layout.write(args.out)
    print(f"def_to_gds: wrote {args.out} with {len(used)} cells under {args.top}")


if __name__ == "__main__":
    main()
