# ============================================================================
# spare_picture.py    Picture of a layout with its spare cells marked
# ============================================================================
#
# Usage: spare_picture.py --gds GDS --def DEF --lef LEF [--lef LEF ...]
#                         [--part-def DEF] --png PNG
#
# Draws the level's GDS (cell outlines, M5 and M6, and the macros' outlines
# from their LEF sizes) and marks every spare cell of the DEF, and of the
# partition's DEF inside each placed partition when given, as a filled box,
# each spare group inside a frame. Reads KLayout's Python module; writes
# nothing but the picture. Fails when the DEF lists no spare cell, or a
# spare's or macro's size is found in neither the GDS nor the LEFs.

import argparse
import re
import sys
from collections import defaultdict

import klayout.db as db
import klayout.lay as lay

COMPONENT = re.compile(
    r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
# A spare cell's name: spare_<region>_<group>_<type>_<index>; the group is
# everything before the type.
GROUP = re.compile(r"^(spare_.+)_[a-z0-9]+_\d+$")
SPARE_FRAME = 1.2      # um around a group's cells
MARKER = db.LayerInfo(1001, 0)
FRAME = db.LayerInfo(1002, 0)
MACRO = db.LayerInfo(1003, 0)


def read_def(path):
    """Components of a DEF as (name, master, x, y, orient), with its units."""
    units, comps, inside = None, [], False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                inside = False
            elif inside:
                found = COMPONENT.match(line)
                if found:
                    name, master, x, y, orient = found.groups()
                    comps.append((name, master, int(x), int(y), orient))
    if units is None or not comps:
        sys.exit(f"spare_picture: no units or components in {path}")
    return units, comps


def read_lef_sizes(paths):
    """SIZE of each MACRO in the LEFs, in um."""
    sizes, macro = {}, None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def cell_size(layout, sizes, master):
    """A cell's outline: its boundary layer in the GDS, else its LEF size."""
    if master in sizes:
        return sizes[master]
    cell = layout.cell(master)
    boundary = layout.find_layer(100, 0)
    if cell is not None and boundary is not None:
        box = cell.dbbox_per_layer(boundary)
        if not box.empty():
            return box.width(), box.height()
    sys.exit(f"spare_picture: no size for {master} in the GDS or the LEFs")


def placed_box(layout, sizes, units, comp, trans):
    name, master, x, y, orient = comp
    width, height = cell_size(layout, sizes, master)
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = db.DBox(x / units, y / units, x / units + width, y / units + height)
    return box.transformed(trans)


def partition_trans(orient, x, y, height):
    """DEF placement of a partition as a transformation of its own plane."""
    if orient == "N":
        return db.DCplxTrans(1, 0, False, x, y)
    if orient == "FS":
        return db.DCplxTrans(1, 0, True, x, y + height)
    sys.exit(f"spare_picture: partition orientation {orient} is not handled")


def main():
    parser = argparse.ArgumentParser(description="C0 layout with spares")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--part-def")
    parser.add_argument("--png", required=True)
    args = parser.parse_args()
    gds, def_path, png, part_def = args.gds, args.def_path, args.png, args.part_def
    sizes = read_lef_sizes(args.lef)

    layout = db.Layout()
    layout.read(gds)
    top = layout.top_cell()
    marker = layout.layer(MARKER)
    frame = layout.layer(FRAME)
    macro = layout.layer(MACRO)

    placements = [(db.DCplxTrans(), comps, units)
                  for units, comps in [read_def(def_path)]]
    if part_def:
        part_units, part_comps = read_def(part_def)
        part_height = cell_size(layout, sizes, "iwq_part")[1]
        for name, master, x, y, orient in placements[0][1]:
            if master == "iwq_part":
                trans = partition_trans(orient, x / part_units, y / part_units,
                                        part_height)
                placements.append((trans, part_comps, part_units))

    spares = 0
    for trans, comps, units in placements:
        groups = defaultdict(db.DBox)
        for comp in comps:
            name, master = comp[0], comp[1]
            if master.startswith("fakeregfile"):
                top.shapes(macro).insert(placed_box(layout, sizes, units, comp, trans))
            if not name.startswith("spare_") or master.startswith("TIE"):
                continue
            box = placed_box(layout, sizes, units, comp, trans)
            top.shapes(marker).insert(box)
            found = GROUP.match(name)
            if not found:
                sys.exit(f"spare_picture: spare name {name} has no group")
            groups[found.group(1)] += box
            spares += 1
        for box in groups.values():
            outer = box.enlarged(SPARE_FRAME, SPARE_FRAME)
            inner = box.enlarged(SPARE_FRAME - 0.3, SPARE_FRAME - 0.3)
            ring = db.Region(outer.to_itype(layout.dbu)) - \
                db.Region(inner.to_itype(layout.dbu))
            top.shapes(frame).insert(ring)
    if spares == 0:
        sys.exit(f"spare_picture: no spare cell in {def_path}")

    # Cells without layout (the register files) would be drawn as named
    # ghost boxes; their outlines are drawn from the LEF sizes instead.
    for cell in list(layout.each_cell()):
        if cell.is_empty() and cell.cell_index() != top.cell_index():
            cell.delete()

    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    # Layer, fill colour, frame colour, dither pattern (0 solid, 1 hollow)
    shown = [
        (db.LayerInfo(100, 0), 0xb0b0b0, 0x808080, 1),   # cell outlines
        (db.LayerInfo(50, 0), 0xc0c8ff, 0xc0c8ff, 5),     # M5
        (db.LayerInfo(60, 0), 0xb8e4b8, 0xb8e4b8, 5),     # M6
        (MACRO, 0x404040, 0x000000, 2),                   # macro outlines
        (FRAME, 0xff0000, 0xff0000, 0),                   # spare groups
        (MARKER, 0xff0000, 0xff0000, 0),                  # spare cells
    ]
    for info, fill, edge, dither in shown:
        props = lay.LayerPropertiesNode()
        props.source = f"{info.layer}/{info.datatype}@1"
        props.fill_color = fill
        props.frame_color = edge
        props.dither_pattern = dither
        view.insert_layer(view.end_layers(), props)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.zoom_fit()
    box = top.dbbox()
    width = 1600
    height = int(width * box.height() / box.width())
    view.save_image(png, width, height)
    print(f"spare_picture: {spares} spare cells marked in {png}")


if __name__ == "__main__":
    main()
