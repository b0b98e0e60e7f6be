# GDS merge of a routed DEF with the kit's cell layouts

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Stream a DEF and merge the cells' GDS into it")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file, read in place")
    parser.add_argument("--map", required=True, help="LEF/DEF layer map")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that may stay empty")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the DEF with the LEFs by absolute path
    # The technology's own LEF list is empty and counts from the DEF's folder; left so, the
    # reader takes that folder for a LEF and the vias of the LEF are lost.
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    options.lefdef_config.map_file = args.map
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    print(f"merge_gds: read {args.def_file} with {len(args.lef)} LEF files")

    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"merge_gds: no cell {args.top} in {args.def_file}")
    # Every via that the DEF's wiring names became a cell
    # A via placed in a wire follows the point it sits on, as in "( 100 200 ) Via1_XY".
    vias = {cell.name[4:] for cell in layout.each_cell() if cell.name.startswith("VIA_")}
    with open(args.def_file) as handle:
        text = handle.read()
    wiring = re.findall(r"^(?:SPECIAL)?NETS\b.*?^END (?:SPECIAL)?NETS", text, re.M | re.S)
    used = set(re.findall(r"\)\s+(?!NEW\b|RECT\b|MASK\b|VIRTUAL\b)([A-Za-z_]\w*)", "".join(wiring)))
    lost = sorted(used - vias)
    if not used or lost:
        sys.exit(f"merge_gds: {len(lost)} vias of the DEF's wiring have no layout, such as {lost[:3]}")

    # Empty the cells' LEF views, then read their layouts
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for gds in args.gds:
        layout.read(gds)
        print(f"merge_gds: read {gds}")

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(args.top).copy_tree(layout.cell(args.top))
    top = merged.cell(args.top)

    # Every cell has a layout, and nothing hangs loose
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    errors = 0
    for cell in merged.each_cell():
        if cell.is_empty() and not (allowed and allowed.fullmatch(cell.name)):
            print(f"merge_gds: cell {cell.name} has no layout")
            errors += 1
        if cell.cell_index() != top.cell_index() and cell.parent_cells() == 0:
            print(f"merge_gds: cell {cell.name} is placed nowhere")
            errors += 1

    # Pins stand on drawn metal too
    # The map writes a pin on its layer's pin datatype and on the drawing one. A pin that
    # has no metal under it would leave an upper level's wire ending short of it.
    drawing = {}
    for index in merged.layer_indexes():
        info = merged.get_info(index)
        drawing.setdefault(info.layer, {})[info.datatype] = index
    bare = 0
    for number, datatypes in drawing.items():
        if 2 not in datatypes:
            continue
        pins = db.Region(top.shapes(datatypes[2]))
        if pins.is_empty():
            continue
        metal = db.Region(top.begin_shapes_rec(datatypes[0])) if 0 in datatypes else db.Region()
        missing = pins - metal
        if not missing.is_empty():
            bare += missing.count()
            target = datatypes[0] if 0 in datatypes else merged.layer(number, 0)
            top.shapes(target).insert(missing)
    if bare:
        print(f"merge_gds: drew metal under {bare} bare pin shapes")

    # Leave the date out, so that the same DEF always gives the same file
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    merged.write(args.out, save)
    print(f"merge_gds: wrote {args.out}, {len(vias)} via cells, {errors} errors")
    if errors:
        sys.exit(1)


if __name__ == "__main__":
    main()
