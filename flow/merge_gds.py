#!/usr/bin/env python3
# ============================================================================
# merge_gds.py
# Stream a routed DEF with the cell layouts merged
# ============================================================================

import argparse
import re
import sys

import klayout.db as db

# Layer numbers of the kit's stream, by LEF layer name and purpose
METAL_LAYERS = {f"M{index}": index * 10 for index in range(3, 10)}
METAL_LAYERS.update({"M1": 19, "M2": 20})
VIA_LAYERS = {"V0": 18, "V1": 21, "V2": 25, "V3": 35, "V4": 45, "V5": 55,
              "V6": 65, "V7": 75, "V8": 85, "V9": 95}


def layer_map():
    rules = ["BOUNDARY : 100/0", "DIEAREA : 235/0"]
    for name, number in METAL_LAYERS.items():
        rules += [f"{name} : {number}/0", f"{name}.PIN : {number}/251", f"{name}.LABEL : {number}/2"]
    for name, number in VIA_LAYERS.items():
        rules.append(f"{name} : {number}/0")
    return db.LayerMap.from_string("\n".join(rules))


def read_def(def_path, lef_paths):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lef_paths
    config.read_lef_with_def = False
    config.layer_map = layer_map()
    config.create_other_layers = False
    config.produce_pins = True
    config.produce_labels = True
    config.produce_routing = True
    config.produce_special_routing = True
    config.produce_via_geometry = True
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_cell_outlines = False
    config.dbu = 0.00025
    layout = db.Layout()
    layout.read(def_path, options)
    return layout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that may have no layout")
    arguments = parser.parse_args()

    layout = read_def(arguments.def_path, arguments.lefs)
    top = layout.top_cell()

    # Every cell placed by the DEF loses its LEF abstract and takes the layout
    # of the same name from the cell streams. Vias stay as the DEF drew them.
    placed = {}
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA") or "_VIA" in cell.name:
            continue
        if cell.is_pcell_variant() or cell.name.startswith("$"):
            continue
        cell.clear()
        placed[cell.name] = cell

    found = set()
    for gds_path in arguments.gds:
        source = db.Layout()
        source.read(gds_path)
        for name, cell in placed.items():
            if name in found:
                continue
            source_cell = source.cell(name)
            if source_cell is None:
                continue
            cell.copy_tree(source_cell)
            found.add(name)

    allow = re.compile(arguments.allow_empty) if arguments.allow_empty else None
    missing = sorted(name for name in placed if name not in found)
    allowed = [name for name in missing if allow and allow.fullmatch(name)]
    faults = [name for name in missing if name not in allowed]
    for name in allowed:
        print(f"no layout for {name}, allowed empty")
    if faults:
        for name in faults:
            print(f"ERROR: no layout for {name}")
        return 1

    # Dangling cells that the streams brought along are dropped
    layout.cleanup()
    layout.write(arguments.out)
    print(f"wrote {arguments.out}: {len(found)} cell layouts, {len(allowed)} empty")
    return 0


if __name__ == "__main__":
    sys.exit(main())
