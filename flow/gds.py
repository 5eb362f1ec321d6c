import argparse
import glob
import json
import os
import sys

import klayout.db as db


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

    # The kit has no layout of the macros, so their cells stay empty and are checked as black
    # boxes at their LEF pins. Drawing the LEF abstract in their place brought the abstract's own
    # spacing faults into the GDS.
    used = {layout.cell(index).name for index in top.each_child_cell()}
    faults = []
    for name in sorted(used):
        cell = layout.cell(name)
        if name not in macros and (cell.is_empty() or cell.bbox().empty()):
            faults.append(f"cell {name} has no layout")
    for name in macros:
        if name not in used:
            faults.append(f"macro {name} is not in the layout")
        elif not layout.cell(name).is_empty():
            faults.append(f"macro {name} holds shapes, though the kit has no layout of it")
    if faults:
        sys.exit("\n".join(faults))

    layout.write(args.out)
    instances = sum(1 for _ in top.each_inst())
    print(f"Wrote {args.out}: top {top_name}, {instances} instances of {len(used)} cells, "
          f"{len(macros)} macros left empty")


if __name__ == "__main__":
    main()
