# Top cell and extent of the block's GDS against the DEF's die area
# Usage: $PYTHON_EXE gds_check.py GDS DEF DESIGN_NAME MACRO...

import re
import sys

import klayout.db as kdb


def die_area(path):
    units = None
    with open(path) as f:
        for line in f:
            m = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if m:
                units = float(m.group(1))
            m = re.match(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if m and units:
                return tuple(int(v) / units for v in m.groups())
    return None


def main(gds, def_file, design, macros):
    layout = kdb.Layout()
    layout.read(gds)
    tops = [cell.name for cell in layout.top_cells()]
    failures = []
    if tops != [design]:
        failures.append("top cells %s (one, %s)" % (tops, design))
    else:
        box = layout.top_cell().dbbox()
        die = die_area(def_file)
        extent = (box.left, box.bottom, box.right, box.top)
        print("  top cell %s, extent %.3f %.3f %.3f %.3f um, %d cells" % ((design,) + extent + (layout.cells(),)))
        if die is None or any(abs(a - b) > 1e-3 for a, b in zip(extent, die)):
            failures.append("extent %s (the die area %s)" % (extent, die))
    for macro in macros:
        if not layout.has_cell(macro):
            failures.append("no cell %s (the kit's SRAM cell)" % macro)
    for line in failures:
        print("FAIL gds: " + line)
    if failures:
        print("gds_check: FAIL")
        return 1
    print("gds_check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]))
