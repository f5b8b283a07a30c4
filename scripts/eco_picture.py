#!/usr/bin/env python3
"""Picture of the cells in a part of a DEF: cells grey, those named with a prefix (eco1_*, spare_*) or listed red."""

import argparse
import re
from pathlib import Path

import klayout.db as db
import klayout.lay as lay


def macro_sizes(lef_dir):
    sizes = {}
    for path in Path(lef_dir).glob("*.lef"):
        macro = None
        for line in path.read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("image")
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--area", type=float, nargs=4, metavar=("X0", "Y0", "X1", "Y1"), required=True)
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--pixels", type=int, default=900)
    parser.add_argument("--grow", type=float, default=0.0, help="um added on every side of the named cells")
    parser.add_argument("--names", help="a list whose first column names the cells to draw red, in place of --prefix")
    args = parser.parse_args()

    listed = None
    if args.names:
        listed = {line.split()[0] for line in Path(args.names).read_text().splitlines()
                  if line.strip() and not line.startswith("#")}
        if not listed:
            raise SystemExit(f"{args.names} lists no cell")

    sizes = macro_sizes(args.lef_dir)
    text = Path(args.def_file).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = text[text.index("\nCOMPONENTS "):text.index("END COMPONENTS")]
    pattern = re.compile(r"-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.S)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    layers = {kind: layout.layer(number, 0) for number, kind in enumerate(("released", "fill", "eco"), 1)}
    x0, y0, x1, y1 = args.area
    counts = {"released": 0, "fill": 0, "eco": 0}
    for match in pattern.finditer(components):
        name, master, x, y, orient = match.groups()
        if master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        left, bottom = int(x) / units, int(y) / units
        if left > x1 or left + width < x0 or bottom > y1 or bottom + height < y0:
            continue
        plain = name.replace("\\", "")
        if (plain in listed) if listed is not None else plain.startswith(args.prefix):
            kind = "eco"
        elif master.startswith(("FILLER", "DECAP", "TAPCELL")):
            kind = "fill"
        else:
            kind = "released"
        counts[kind] += 1
        grow = args.grow if kind == "eco" else 0.0
        top.shapes(layers[kind]).insert(db.DBox(left - grow, bottom - grow, left + width + grow, bottom + height + grow))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, True)
    view.select_cell(top.cell_index(), 0)
    view.max_hier()
    colors = {1: 0x9a9a9a, 2: 0xeeeeee, 3: 0xd01010}
    iterator = view.begin_layers()
    while not iterator.at_end():
        node = iterator.current()
        color = colors.get(layout.get_info(node.layer_index()).layer)
        if color is not None:
            node.fill_color = color
            node.frame_color = 0x606060
            node.dither_pattern = 0
        iterator.next()
    view.update_content()
    view.zoom_box(db.DBox(x0, y0, x1, y1))
    height = int(args.pixels * (y1 - y0) / (x1 - x0))
    view.save_image(args.image, args.pixels, height)
    named = f"listed in {args.names}" if listed is not None else f"named {args.prefix}*"
    print(f"{args.image}: {counts['eco']} cells {named}, {counts['released']} other cells, "
          f"{counts['fill']} fill and decap")


if __name__ == "__main__":
    main()
