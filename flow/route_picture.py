"""Routing-use map of a routed DEF, as a PNG.

Usage: route_picture.py ROUTED.def OUT.png WIDTH [TILE_UM]

For each square tile (20 um by default) the signal wire length that the
detailed router drew on Metal2 to Metal5 is divided by the length of the
tracks that those layers offer in the tile (from the DEF's TRACKS, preferred
direction only). Macro outlines come from the kit's SRAM LEF. Power straps are special nets and are not counted, so a
tile under the grid reads lower than its true use. Macros are drawn grey.
Bands: under 40% white, 40 to 55% light yellow, 55 to 70% orange, 70 to 85%
red, over 85% dark red. Also prints the share of tiles in each band.
"""

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

LAYERS = ("Metal2", "Metal3", "Metal4", "Metal5")
BANDS = ((0.40, 0xfff4b0), (0.55, 0xf4a040), (0.70, 0xd83020), (0.85, 0x801010))


def parse(path):
    units = 1000
    die = None
    tracks = {}
    macros = []
    segments = []
    point = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
    section = None
    layer = None
    last = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            head = words[0]
            if head == "UNITS":
                units = int(words[3])
            elif head == "DIEAREA":
                values = [int(v) for v in re.findall(r"-?\d+", line)]
                die = (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))
            elif head == "TRACKS":
                # TRACKS X start DO count STEP step LAYER name ;
                direction, step, name = words[1], int(words[6]), words[8]
                tracks.setdefault(name, {})[direction] = step
            elif head == "COMPONENTS":
                section = "components"
            elif head == "NETS":
                section = "nets"
            elif head == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "NETS"):
                section = None
            elif section == "components" and head == "-" and words[2].startswith("RM_IHPSG13"):
                placed = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", line)
                macros.append((words[2], int(placed.group(1)), int(placed.group(2)), placed.group(3)))
            elif section == "nets":
                if head in ("+", "NEW"):
                    index = 2 if head == "+" else 1
                    if head == "+" and words[1] not in ("ROUTED", "FIXED", "COVER"):
                        continue
                    layer = words[index]
                    last = None
                    for x, y in point.findall(line):
                        if last is None:
                            last = (int(x), int(y))
                            continue
                        current = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
                        if layer in LAYERS and current != last:
                            segments.append((layer, last, current))
                        last = current
    return units, die, tracks, macros, segments


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit(__doc__)
    path, picture, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
    tile_um = float(sys.argv[4]) if len(sys.argv) == 5 else 20.0
    units, die, tracks, macros, segments = parse(path)
    if die is None or not segments:
        sys.exit(f"{path}: no DIEAREA or no routed signal segments")
    missing = [name for name in LAYERS if name not in tracks]
    if missing:
        sys.exit(f"{path}: no TRACKS for {', '.join(missing)}")
    tile = int(tile_um * units)
    columns = (die[2] - die[0]) // tile + 1
    rows = (die[3] - die[1]) // tile + 1
    used = [[0.0] * columns for _ in range(rows)]
    for layer, (x0, y0), (x1, y1) in segments:
        if y0 == y1:
            row = (y0 - die[1]) // tile
            low, high = sorted((x0, x1))
            while low < high:
                column = (low - die[0]) // tile
                end = min(high, die[0] + (column + 1) * tile)
                used[row][column] += end - low
                low = end
        else:
            column = (x0 - die[0]) // tile
            low, high = sorted((y0, y1))
            while low < high:
                row = (low - die[1]) // tile
                end = min(high, die[1] + (row + 1) * tile)
                used[row][column] += end - low
                low = end
    # Track length per tile: a horizontal layer offers tile/pitch tracks
    # across (its Y tracks), each tile long; a vertical one likewise.
    capacity = 0.0
    for name in LAYERS:
        step = tracks[name].get("Y") if name in ("Metal3", "Metal5") else tracks[name].get("X")
        if step is None:
            step = min(tracks[name].values())
        capacity += (tile / step) * tile
    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("route_use")
    outline = layout.layer(1, 0)
    macro_layer = layout.layer(2, 0)
    band_layers = [layout.layer(10 + index, 0) for index in range(len(BANDS))]
    counts = [0] * (len(BANDS) + 1)
    for row in range(rows):
        for column in range(columns):
            share = used[row][column] / capacity
            band = sum(1 for limit, _ in BANDS if share >= limit)
            counts[band] += 1
            if band:
                x = die[0] + column * tile
                y = die[1] + row * tile
                top.shapes(band_layers[band - 1]).insert(db.Box(x, y, x + tile, y + tile))
    top.shapes(outline).insert(db.Box(*die))
    sizes = {}
    for master in {entry[0] for entry in macros}:
        lef = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_sram/lef", master + ".lef")
        found = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", open(lef).read(), re.M)
        if found is None:
            sys.exit(f"{lef}: no SIZE")
        sizes[master] = (float(found.group(1)), float(found.group(2)))
    for master, x, y, orient in macros:
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        top.shapes(macro_layer).insert(db.Box(x, y, x + int(w * units), y + int(h * units)))
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell = view.cellview(index).layout().top_cell()
    styles = [(1, 0xffffff, 0x000000, 1), (2, 0xb0b0b0, 0x404040, 0)]
    styles += [(10 + index, colour, colour, 0) for index, (_, colour) in enumerate(BANDS)]
    for number, fill, frame, dither in styles:
        properties = lay.LayerProperties()
        properties.source = f"{number}/0@1"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = dither
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    extent = top.bbox()
    view.save_image(picture, width, int(width * extent.height() / extent.width()) + 10)
    total = sum(counts)
    labels = ["under 40%"] + [f"{int(limit * 100)}% and over" for limit, _ in BANDS]
    for label, count in zip(labels, counts):
        print(f"{label:>14}: {count:6d} tiles ({100.0 * count / total:5.1f}%)")
    print(f"{len(segments)} segments on {', '.join(LAYERS)}; tile {tile_um} um; wrote {picture}")


if __name__ == "__main__":
    main()
