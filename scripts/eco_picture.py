# Makes runs/eco_1_1.png, the cells of release 1.1's patch on its final database:
# $PYTHON_EXE scripts/eco_picture.py build/flow/final.odb build/eco/final.odb build/eco/patch_cells.txt runs/eco_1_1.png
import argparse
import sys

import klayout.db as db

from layout_picture import LINE_HEIGHT, Picture, draw_macros, legend, read_database

ENTRIES = [
    ("release 1.0 cell", 0xd8d8d8),
    ("removed by the patch (1.0 place)", 0x1f77b4),
    ("added by the patch", 0xd62728),
]


def main():
    parser = argparse.ArgumentParser(description="Cells that the patch removed and added")
    parser.add_argument("base", help="release 1.0's final database")
    parser.add_argument("eco", help="the ECO's final database")
    parser.add_argument("record", help="the patch record")
    parser.add_argument("png", help="picture to write")
    parser.add_argument("--width", type=int, default=700, help="picture width in pixels")
    parser.add_argument("--margin", type=float, default=60.0, help="microns round the patch")
    arguments = parser.parse_args()

    added = set()
    removed = set()
    for line in open(arguments.record):
        kind, name = line.split()[0:2]
        {"added": added, "removed": removed}[kind].add(name.replace("\\", ""))

    base = read_database(arguments.base)
    eco = read_database(arguments.eco)
    removed_boxes = [box for name, _, kind, _, box in base.cells if name.replace("\\", "") in removed]
    added_boxes = [box for name, _, kind, _, box in eco.cells if name.replace("\\", "") in added]
    if not removed_boxes or not added_boxes:
        sys.exit("no removed or no added cell found in the databases")

    window = db.DBox()
    for box in removed_boxes + added_boxes:
        window += box
    window = window.enlarged(arguments.margin, arguments.margin) & eco.die

    picture = Picture(window.width() / arguments.width)
    layers = [picture.layer(colour) for _, colour in ENTRIES]
    for name, _, kind, _, box in eco.cells:
        if kind == "cell" and box.overlaps(window) and name.replace("\\", "") not in added:
            picture.box(layers[0], box & window)
    for box in removed_boxes:
        picture.box(layers[1], box)
    for box in added_boxes:
        picture.box(layers[2], box)
    draw_macros(picture, eco, 0x5a6375, 0x202838, 0xffffff)
    picture.box(picture.layer(0x000000, 0x000000, False), window)
    picture.extent = window

    legend(picture, ENTRIES, window.left, window.bottom - 1.5 * LINE_HEIGHT * picture.scale, window.width(), 1)
    width, height = picture.save(arguments.png)
    print(f"{arguments.png}: {width} x {height} pixels, {len(removed_boxes)} removed and {len(added_boxes)} added cells,"
          f" window {window.left:.0f} {window.bottom:.0f} {window.right:.0f} {window.top:.0f} um")


if __name__ == "__main__":
    main()
