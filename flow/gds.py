import argparse
import glob
import json
import os
import sys

import klayout.db as db

PIN_DATATYPE = 251                      # the platform's layer map puts pins on datatype 251


def main():
    parser = argparse.ArgumentParser(description="Streams a routed DEF to GDS with the kit's cell layouts.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--design", required=True, help="the design description, for the top and its macros")
    parser.add_argument("--platform", required=True)
    args = parser.parse_args()
    with open(args.design) as handle:
        design = json.load(handle)
    top_name = design["top"]
    macros = design.get("macros", [])

    tech = db.Technology()
    tech.load(os.path.join(args.platform, "KLayout", "asap7.lyt"))
    options = tech.load_layout_options
    config = options.lefdef_config

    # LEF paths in the technology file count from the DEF's folder: name them all in full, or the
    # DEF's vias are lost with only a warning.
    lefs = [os.path.join(args.platform, "lef", "asap7_tech_1x_201209.lef")]
    lefs += sorted(glob.glob(os.path.join(args.platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
    lefs += [os.path.join(args.platform, "lef", name + ".lef") for name in macros]
    cell_layouts = sorted(glob.glob(os.path.join(args.platform, "gds", "asap7sc7p5t_28_*_220121a.gds")))
    for path in lefs + cell_layouts + [args.def_file]:
        if not os.path.isfile(path):
            sys.exit(f"missing input {path}")
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.macro_layout_files = cell_layouts

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"{args.def_file} has no cell {top_name}")

    # The kit has no layout of the macros, so each takes the abstract of its LEF: outline and pins,
    # the pins also on the metal's drawing layer so that the wires that end on them connect.
    for name in macros:
        abstract = db.Layout()
        abstract_options = tech.load_layout_options
        abstract_options.lefdef_config.lef_files = lefs[:1]
        abstract_options.lefdef_config.macro_resolution_mode = 1
        abstract.read(os.path.join(args.platform, "lef", name + ".lef"), abstract_options)
        source = abstract.cell(name)
        target = layout.cell(name)
        if source is None or target is None:
            sys.exit(f"macro {name} is missing from its LEF or from the DEF")
        for index in abstract.layer_indexes():
            info = abstract.get_info(index)
            target.shapes(layout.layer(info)).insert(source.shapes(index))
            if info.datatype == PIN_DATATYPE:
                target.shapes(layout.layer(info.layer, 0)).insert(source.shapes(index))

    used = {layout.cell(index).name for index in top.each_child_cell()}
    faults = []
    for name in sorted(used):
        cell = layout.cell(name)
        if cell.is_empty() or cell.bbox().empty():
            faults.append(f"cell {name} has no layout")
    for name in macros:
        if name not in used:
            faults.append(f"macro {name} is not in the layout")
    if faults:
        sys.exit("\n".join(faults))

    layout.write(args.out)
    instances = sum(1 for _ in top.each_inst())
    print(f"Wrote {args.out}: top {top_name}, {instances} instances of {len(used)} cells, "
          f"{len(macros)} macro abstracts from LEF")


if __name__ == "__main__":
    main()
