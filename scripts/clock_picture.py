# Makes runs/clock_trees.png, the clock buffers and wires by clock: $PYTHON_EXE scripts/clock_picture.py build/flow/final.odb runs/clock_trees.png
import argparse
import collections

import klayout.db as db

from layout_picture import LINE_HEIGHT, Picture, draw_macros, edge_label, legend, pin_mark, read_database

# Wire and cell colours, drawn in this order so that the small trees stay
# visible over clk_smp
CLOCKS = [
    ("clk_smp", 0x7fa8dc, 0x1f4e8c),
    ("scan_clk", 0xf0a050, 0xb05a00),
    ("pclk", 0x6cbf6c, 0x1d6b1d),
    ("clk_fec", 0xe06666, 0x8c1010),
]


def main():
    parser = argparse.ArgumentParser(description="Clock buffers and wires by clock")
    parser.add_argument("odb", help="database after clock tree synthesis")
    parser.add_argument("png", help="picture to write")
    parser.add_argument("--width", type=int, default=1000, help="picture width in pixels")
    arguments = parser.parse_args()

    dump = read_database(arguments.odb)
    die = dump.die

    # Room for the scan_clk label on the east edge
    picture = Picture(die.width() / (arguments.width - 90))
    scale = picture.scale

    picture.box(picture.layer(0xf7f7f7), dump.core)
    draw_macros(picture, dump, 0xe6e6e6, 0xc8c8c8, 0x9a9a9a)
    picture.box(picture.layer(0x000000, 0x000000, False), die)

    # wires, then cells over them
    # A cell is drawn at least two pixels wide, so that a buffer shows.
    cells = collections.Counter()
    wire_length = collections.Counter()
    smallest = 2 * scale
    for clock, wire_colour, cell_colour in CLOCKS:
        wire_layer = picture.layer(wire_colour)
        for wire_clock, _, box in dump.wires:
            if wire_clock == clock:
                picture.box(wire_layer, box)
                wire_length[clock] += abs(box.width() - box.height())
        for line_clock, start, end in dump.lines:
            if line_clock == clock:
                picture.top.shapes(wire_layer).insert(db.DPath([start, end], 0))

        cell_layer = picture.layer(cell_colour)
        for _, _, kind, cell_clock, box in dump.cells:
            if cell_clock == clock and kind == "cell":
                half_width = max(box.width(), smallest) / 2
                half_height = max(box.height(), smallest) / 2
                centre = box.center()
                picture.box(cell_layer, db.DBox(centre.x - half_width, centre.y - half_height,
                                                centre.x + half_width, centre.y + half_height))
                cells[clock] += 1

    # clock ports
    text_layer = picture.layer(0x000000)
    for clock, _, cell_colour in CLOCKS:
        for name, box in dump.pins:
            if name == clock:
                edge, mark = pin_mark(picture, picture.layer(cell_colour), die, box, 7 * scale, 2 * scale)
                edge_label(picture, text_layer, name, edge, mark)

    # legend
    entries = []
    for clock, _, cell_colour in CLOCKS:
        if clock in dump.clocks:
            text = f"{clock}: {cells[clock]} cells"
            if dump.clocks[clock]:
                text += f", {dump.clocks[clock]} sinks"
            else:
                text += " up to the multiplexers"
            if wire_length[clock]:
                text += f", {wire_length[clock] / 1000:.1f} mm wire"
            entries.append((text, cell_colour))
    legend(picture, entries, die.left, die.bottom - 2.5 * LINE_HEIGHT * scale, die.width() / 2, 2)
    width, height = picture.save(arguments.png)

    print(f"{arguments.png}: {width} x {height} pixels")
    for clock, _, _ in CLOCKS:
        print(f"{clock:<9} {cells[clock]:>5} cells {dump.clocks.get(clock, 0):>5} sinks "
              f"{wire_length[clock] / 1000:8.1f} mm")


if __name__ == "__main__":
    main()
