# Makes runs/units.png, the placed cells coloured by unit: $PYTHON_EXE scripts/layout_picture.py build/flow/final.odb runs/units.png
import argparse
import collections
import os
import subprocess
import tempfile

import klayout.db as db
import klayout.lay as lay

DUMP_SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "layout_dump.tcl")

# Units by instance name prefix, in data flow order
UNITS = [
    ("ADC capture", 0x17becf, ["u_adc_capture."]),
    ("interpolator", 0x1f77b4, ["u_interpolator."]),
    ("timing loop", 0x9467bd, ["u_timing_loop."]),
    ("Costas loop", 0xe377c2, ["u_costas_loop."]),
    ("estimator", 0xff7f0e, ["u_vv_estimator."]),
    ("bank writer", 0xbcbd22, ["u_bank_writer."]),
    ("derotator", 0x2ca02c, ["u_derotator."]),
    ("FIFO", 0xd62728, ["u_soft_fifo.", "u_fifo_ram."]),
    ("APB registers", 0x8c564b, ["u_apb_regs."]),
    ("port buffers and delays", 0x202020, ["port_buffer_", "port_delay_"]),
]
OTHER = ("clock tree and other", 0xb4b4b4)

# Pin groups by port name, coloured as the unit behind them
PIN_GROUPS = [
    ("ADC", 0x17becf, ["adc_", "clk_smp", "rst_smp_n"]),
    ("tune", 0xe377c2, ["tune_"]),
    ("FEC", 0xd62728, ["soft_", "clk_fec", "rst_fec_n"]),
    ("APB", 0x8c564b, ["p"]),
    ("test", 0x505050, ["test_", "scan_"]),
]

# The view's own font has a fixed size in pixels.
CHARACTER_WIDTH = 7
LINE_HEIGHT = 16


class Dump:
    """Cells, pins, nets and clock wires of one database, in microns"""

    def __init__(self, path):
        self.die = None
        self.core = None
        self.clocks = {}
        self.cells = []
        self.pins = []
        self.nets = []
        self.wires = []
        self.lines = []
        scale = 1.0
        for line in open(path):
            words = line.split()
            kind = words[0]
            if kind == "dbu":
                scale = 1.0 / float(words[1])
            elif kind in ("die", "core"):
                setattr(self, kind, db.DBox(*[float(word) * scale for word in words[1:5]]))
            elif kind == "clock":
                self.clocks[words[1]] = int(words[2])
            elif kind == "inst":
                box = db.DBox(*[float(word) * scale for word in words[5:9]])
                self.cells.append((words[1], words[2], words[3], words[4], box))
            elif kind == "pin":
                self.pins.append((words[1], db.DBox(*[float(word) * scale for word in words[2:6]])))
            elif kind == "net":
                self.nets.append([int(word) for word in words[1:]])
            elif kind == "wire":
                box = db.DBox(*[float(word) * scale for word in words[3:7]])
                self.wires.append((words[1], words[2], box))
            elif kind == "line":
                points = [float(word) * scale for word in words[2:6]]
                self.lines.append((words[1], db.DPoint(*points[0:2]), db.DPoint(*points[2:4])))


def read_database(odb_path):
    with tempfile.TemporaryDirectory() as folder:
        dump_path = os.path.join(folder, "layout.txt")
        environment = dict(os.environ, LAYOUT_DB=os.path.abspath(odb_path), LAYOUT_DUMP=dump_path)
        subprocess.run(["openroad", "-no_init", "-threads", "4", "-exit", DUMP_SCRIPT],
                       env=environment, check=True, stdout=subprocess.DEVNULL)
        return Dump(dump_path)


class Picture:
    """Flat layout of coloured layers, drawn by a KLayout view at a fixed scale"""

    def __init__(self, scale):
        self.scale = scale
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("picture")
        self.styles = []
        self.extent = db.DBox()

    def layer(self, fill, frame=None, filled=True):
        number = len(self.styles) + 1
        self.styles.append((number, fill, fill if frame is None else frame, filled))
        return self.layout.layer(number, 0)

    def box(self, layer, box):
        self.top.shapes(layer).insert(box)
        self.extent += box

    def text(self, layer, string, x, y, align="left"):
        """Text in the frame colour of its layer, centred on y"""
        text = db.DText(string, x, y)
        text.halign = {"left": db.HAlign.HAlignLeft, "centre": db.HAlign.HAlignCenter,
                       "right": db.HAlign.HAlignRight}[align]
        text.valign = db.VAlign.VAlignCenter
        self.top.shapes(layer).insert(text)
        width = len(string) * CHARACTER_WIDTH * self.scale
        left = {"left": x, "centre": x - width / 2, "right": x - width}[align]
        self.extent += db.DBox(left, y - LINE_HEIGHT * self.scale / 2, left + width, y + LINE_HEIGHT * self.scale / 2)

    def save(self, path, margin=8):
        view = lay.LayoutView()
        index = view.create_layout(True)
        view.cellview(index).layout().assign(self.layout)
        view.cellview(index).cell = view.cellview(index).layout().top_cell()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "true")
        view.set_config("text-font", "0")

        # the last layer made is drawn on top
        for number, fill, frame, filled in self.styles:
            properties = lay.LayerPropertiesNode()
            properties.source = f"{number}/0@1"
            properties.fill_color = fill
            properties.frame_color = frame
            properties.dither_pattern = 0 if filled else 1
            view.insert_layer(view.end_layers(), properties)
        view.max_hier()

        box = self.extent.enlarged(margin * self.scale, margin * self.scale)
        width = int(round(box.width() / self.scale))
        height = int(round(box.height() / self.scale))
        view.save_image_with_options(path, width, height, 0, 2, 0, box, False)
        return width, height


def unit_of_name(name):
    for index, (_, _, prefixes) in enumerate(UNITS):
        if any(name.startswith(prefix) for prefix in prefixes):
            return index
    return None


def assign_units(dump):
    """Unit of every cell, by name where it has one and by its nets where not

    Synthesis keeps hierarchical names on registers only, so the logic cells
    (_12345_) and the buffers that repair added take the unit of the named
    cells nearest to them through the nets, by majority at equal distance.
    Clock tree cells, port cells, reset synchronizers and SRAM tie cells keep
    their own class and pass nothing on.
    """
    other = len(UNITS)
    port_unit = len(UNITS) - 1
    units = []
    for name, _, kind, clock, _ in dump.cells:
        unit = unit_of_name(name)
        if kind == "macro" or clock != "-":
            unit = other
        elif unit is None and (name.startswith("u_") or name.startswith("scan_")):
            unit = other
        units.append(unit)

    nets_of = collections.defaultdict(list)
    for index, members in enumerate(dump.nets):
        for member in members:
            nets_of[member].append(index)

    frontier = [index for index, unit in enumerate(units) if unit is not None and unit < port_unit]
    while frontier:
        votes = collections.defaultdict(collections.Counter)
        for cell in frontier:
            for net in nets_of[cell]:
                for neighbour in dump.nets[net]:
                    if units[neighbour] is None:
                        votes[neighbour][units[cell]] += 1
        for cell, counter in votes.items():
            units[cell] = counter.most_common(1)[0][0]
        frontier = list(votes)

    return [other if unit is None else unit for unit in units]


def pin_edge(die, box):
    centre = box.center()
    gaps = {"south": centre.y - die.bottom, "north": die.top - centre.y,
            "west": centre.x - die.left, "east": die.right - centre.x}
    return min(gaps, key=gaps.get)


def pin_mark(picture, layer, die, box, length, width):
    """A pin as a tick outside the die edge"""
    centre = box.center()
    edge = pin_edge(die, box)
    if edge == "south":
        mark = db.DBox(centre.x - width / 2, die.bottom - length, centre.x + width / 2, die.bottom)
    elif edge == "north":
        mark = db.DBox(centre.x - width / 2, die.top, centre.x + width / 2, die.top + length)
    elif edge == "east":
        mark = db.DBox(die.right, centre.y - width / 2, die.right + length, centre.y + width / 2)
    else:
        mark = db.DBox(die.left - length, centre.y - width / 2, die.left, centre.y + width / 2)
    picture.box(layer, mark)
    return edge, mark


def edge_label(picture, layer, name, edge, extent):
    """Name beside a span of pin marks"""
    gap = (LINE_HEIGHT / 2 + 2) * picture.scale
    if edge == "south":
        picture.text(layer, name, extent.center().x, extent.bottom - gap, "centre")
    elif edge == "north":
        picture.text(layer, name, extent.center().x, extent.top + gap, "centre")
    elif edge == "east":
        picture.text(layer, name, extent.right + 4 * picture.scale, extent.center().y)
    else:
        picture.text(layer, name, extent.left - 4 * picture.scale, extent.center().y, "right")


def macro_label(name):
    if name.startswith("u_bank"):
        bank, rail = name.split(".")[0][len("u_bank"):].split("_")
        return f"bank {bank} {rail.upper()}"
    if name.startswith("u_fifo_ram"):
        return "FIFO RAM"
    return name.split(".")[0]


def draw_macros(picture, dump, fill, frame, label_colour):
    macro_layer = picture.layer(fill, frame)
    label_layer = picture.layer(label_colour)
    for name, _, kind, _, box in dump.cells:
        if kind == "macro":
            picture.box(macro_layer, box)
            picture.text(label_layer, macro_label(name), box.center().x, box.center().y, "centre")


def legend(picture, entries, left, top, column_width, columns):
    """Swatches and names in rows, filled column by column"""
    scale = picture.scale
    rows = (len(entries) + columns - 1) // columns
    text_layer = picture.layer(0x000000)
    swatch_layers = {}
    for index, (name, colour) in enumerate(entries):
        column, row = divmod(index, rows)
        x = left + column * column_width
        y = top - (row + 0.5) * LINE_HEIGHT * scale
        if colour not in swatch_layers:
            swatch_layers[colour] = picture.layer(colour, 0x000000)
        picture.box(swatch_layers[colour], db.DBox(x, y - 5 * scale, x + 10 * scale, y + 5 * scale))
        picture.text(text_layer, name, x + 15 * scale, y)


def main():
    parser = argparse.ArgumentParser(description="Placed cells coloured by unit")
    parser.add_argument("odb", help="placed or routed database")
    parser.add_argument("png", help="picture to write")
    parser.add_argument("--width", type=int, default=800, help="picture width in pixels")
    arguments = parser.parse_args()

    dump = read_database(arguments.odb)
    units = assign_units(dump)
    die = dump.die

    # Room for the east pin label
    picture = Picture(die.width() / (arguments.width - 70))
    scale = picture.scale

    # cells
    picture.box(picture.layer(0xf0f0f0), dump.core)
    entries = [(name, colour) for name, colour, _ in UNITS] + [OTHER]
    regions = [db.Region() for _ in entries]
    for (_, _, kind, _, box), unit in zip(dump.cells, units):
        if kind == "cell":
            regions[unit].insert(box.to_itype(picture.layout.dbu))

    # Gaps of a few microns between cells of one unit are closed, which
    # reads better at this scale and keeps the file small.
    closing = int(round(2 * scale / picture.layout.dbu))
    for region, (_, colour) in zip(regions, entries):
        picture.top.shapes(picture.layer(colour)).insert(region.sized(closing).sized(-closing))

    # SRAMs and die
    draw_macros(picture, dump, 0x5a6375, 0x202838, 0xffffff)
    picture.box(picture.layer(0x000000, 0x000000, False), die)

    # pins
    pin_layers = [picture.layer(colour) for _, colour, _ in PIN_GROUPS]
    spans = collections.defaultdict(db.DBox)
    for name, box in dump.pins:
        group = next((index for index, (_, _, prefixes) in enumerate(PIN_GROUPS)
                      if any(name.startswith(prefix) for prefix in prefixes)), len(PIN_GROUPS) - 1)
        edge, mark = pin_mark(picture, pin_layers[group], die, box, 7 * scale, 1.6 * scale)
        spans[(group, edge)] += mark
    text_layer = picture.layer(0x000000)
    for (group, edge), extent in spans.items():
        edge_label(picture, text_layer, PIN_GROUPS[group][0], edge, extent)

    # legend
    legend(picture, entries, die.left, die.bottom - 2.5 * LINE_HEIGHT * scale, die.width() / 3, 3)
    width, height = picture.save(arguments.png)

    counts = collections.Counter(unit for (_, _, kind, _, _), unit in zip(dump.cells, units) if kind == "cell")
    print(f"{arguments.png}: {width} x {height} pixels")
    for unit, (name, _) in enumerate(entries):
        print(f"{name:<26} {counts[unit]:>6}")


if __name__ == "__main__":
    main()
