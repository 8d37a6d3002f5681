"""Merge of a routed DEF with the cells' GDS into one stream file, using the kit's KLayout technology."""

import argparse
import re
import sys

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt) with the layer map")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--gds", action="append", required=True, help="GDS of the cells")
    parser.add_argument("--top", required=True, help="name of the design's top cell")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that have no layout")
    parser.add_argument("--out", required=True, help="GDS to write")
    return parser.parse_args()


def def_component_count(def_file):
    with open(def_file) as stream:
        for line in stream:
            found = re.match(r"\s*COMPONENTS\s+(\d+)\s*;", line)
            if found:
                return int(found.group(1))
    raise SystemExit(f"gds: no COMPONENTS section in {def_file}")


def main():
    arguments = parse_arguments()

    # reader settings
    # The technology's LEF paths are relative to wherever the DEF lies, so they are replaced by
    # the full paths given here. Vias come from the technology LEF, and without it the routing
    # would stream without them.
    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = arguments.lef
    config.read_lef_with_def = False
    config.paths_relative_to_cwd = True
    # Placement blockages and regions have no layer in the map and would land on made-up numbers.
    config.produce_placement_blockages = False
    config.produce_regions = False

    # Cell layouts are taken from the GDS as they are; a macro found in none of them stays an
    # empty cell, which is the black box that sign-off expects of a kit macro without layout.
    libraries = []
    for path in arguments.gds:
        library = db.Layout()
        library.read(path)
        libraries.append(library)
    config.macro_layouts = libraries
    config.macro_resolution_mode = 2
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.cell(arguments.top)
    if top is None:
        raise SystemExit(f"gds: no cell {arguments.top} in {arguments.def_file}")

    # checks
    allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
    empty = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_empty() and not (allowed and allowed.fullmatch(cell.name)):
            empty.append(cell.name)
    if empty:
        raise SystemExit(f"gds: {len(empty)} cells without layout, first {', '.join(sorted(empty)[:5])}")

    instances = top.child_instances()
    vias = sum(1 for instance in top.each_inst() if layout.cell(instance.cell_index).name.startswith("VIA"))
    components = def_component_count(arguments.def_file)
    if instances - vias < components:
        raise SystemExit(f"gds: {instances - vias} cell instances for {components} components in the DEF")

    save = db.SaveLayoutOptions()
    save.select_cell(top.cell_index())
    layout.write(arguments.out, save)
    print(f"gds: {arguments.out} with {components} components, top {arguments.top}, "
          f"{len(list(top.called_cells()))} cells below it")


if __name__ == "__main__":
    sys.exit(main())
