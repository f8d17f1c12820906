# Contents of the block's LEF abstract against the final database
# Usage: python3 lef_check.py --lef FILE --def FILE --pins DIR --report FILE

import argparse
import glob
import os
import re
import sys

OBS_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")
SUPPLY_LAYER = "TopMetal1"
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}


def read_lef(path):
    macro = {"size": None, "pins": {}, "obs": {}}
    pin = None
    layer = None
    in_obs = False
    with open(path) as f:
        for line in f:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"name": words[1], "use": None, "rects": []}
                macro["pins"][words[1]] = pin
            elif words[0] == "USE" and pin is not None:
                pin["use"] = words[1]
            elif words[0] == "OBS":
                in_obs = True
                pin = None
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                rect = tuple(float(w) for w in words[1:5])
                if in_obs:
                    macro["obs"].setdefault(layer, []).append(rect)
                elif pin is not None:
                    pin["rects"].append((layer, rect))
            elif words[0] == "END" and len(words) == 1 and in_obs:
                in_obs = False
            elif words[0] == "END" and pin is not None and words[1:2] == [pin["name"]]:
                pin = None
    return macro


def die_area(path):
    with open(path) as f:
        units = None
        for line in f:
            m = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if m:
                units = float(m.group(1))
            m = re.match(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if m and units:
                x0, y0, x1, y1 = (int(v) / units for v in m.groups())
                return x1 - x0, y1 - y0
    return None


def read_pin_files(folder):
    pins = {}
    for path in sorted(glob.glob(os.path.join(folder, "*.txt"))):
        edge = os.path.splitext(os.path.basename(path))[0]
        with open(path) as f:
            for line in f:
                if line.strip() and not line.startswith("#"):
                    name, layer, x, y = line.split()
                    pins[name] = (edge, layer, float(x), float(y))
    return pins


def inside(inner, outer):
    return inner[0] >= outer[0] and inner[1] >= outer[1] and inner[2] <= outer[2] and inner[3] <= outer[3]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    failures = []
    found = []
    macro = read_lef(args.lef)
    die = die_area(args.def_file)

    # Size
    size = macro["size"]
    found.append("size: %s um, die area of the DEF %s um" % (
        "%g x %g" % size if size else "none", "%g x %g" % die if die else "none"))
    if size is None or die is None or abs(size[0] - die[0]) > 1e-3 or abs(size[1] - die[1]) > 1e-3:
        failures.append("size: %s (the die area %s)" % (size, die))

    # Signal pins
    planned = read_pin_files(args.pins)
    signals = {n: p for n, p in macro["pins"].items() if p["use"] not in ("POWER", "GROUND")}
    edge_counts = {}
    for name, pin in sorted(signals.items()):
        if name not in planned:
            failures.append("pin %s: in the LEF, not in the database's pin order" % name)
            continue
        edge, layer, x, y = planned[name]
        if len(pin["rects"]) != 1:
            failures.append("pin %s: %d shapes (one)" % (name, len(pin["rects"])))
            continue
        lef_layer, (x0, y0, x1, y1) = pin["rects"][0]
        on_edge = {"south": abs(y0) < 1e-3, "north": abs(y1 - size[1]) < 1e-3,
                   "east": abs(x1 - size[0]) < 1e-3, "west": abs(x0) < 1e-3}.get(edge, False)
        centre = ((x0 + x1) / 2, (y0 + y1) / 2)
        if lef_layer != layer or not on_edge or abs(centre[0] - x) > 1e-3 or abs(centre[1] - y) > 1e-3:
            failures.append("pin %s: %s at %.3f %.3f (%s at %.3f %.3f on the %s edge)" % (
                name, lef_layer, centre[0], centre[1], layer, x, y, edge))
            continue
        edge_counts.setdefault((edge, lef_layer), 0)
        edge_counts[(edge, lef_layer)] += 1
    for name in sorted(set(planned) - set(signals)):
        failures.append("pin %s: in the database, not in the LEF" % name)
    found.append("signal pins: %d, %s" % (len(signals), ", ".join(
        "%d on the %s edge in %s" % (n, e, l) for (e, l), n in sorted(edge_counts.items()))))

    # Supply pins
    for name, use in SUPPLIES.items():
        pin = macro["pins"].get(name)
        rects = [r for layer, r in pin["rects"] if layer == SUPPLY_LAYER] if pin else []
        found.append("supply pin %s: %s, %d %s shapes" % (name, pin["use"] if pin else "missing", len(rects), SUPPLY_LAYER))
        if pin is None or pin["use"] != use or not rects:
            failures.append("supply %s: %s (USE %s with %s shapes)" % (
                name, "missing" if pin is None else "USE %s, %d %s shapes" % (pin["use"], len(rects), SUPPLY_LAYER),
                use, SUPPLY_LAYER))

    # Obstructions
    for layer in sorted(macro["obs"]):
        found.append("obstruction %s: %s" % (layer, " ".join("(%g %g %g %g)" % r for r in macro["obs"][layer])))
    for layer in OBS_LAYERS:
        if not macro["obs"].get(layer):
            failures.append("obstruction %s: none (at least one shape)" % layer)

    # Pins that an obstruction on their layer covers
    covered = []
    for name, pin in sorted(macro["pins"].items()):
        for layer, rect in pin["rects"]:
            if any(inside(rect, obs) for obs in macro["obs"].get(layer, [])):
                covered.append(name)
                break
    found.append("pins inside an obstruction of their own layer: %d of %d" % (len(covered), len(macro["pins"])))

    with open(args.report, "w") as f:
        f.write("# LEF abstract %s\n" % args.lef)
        f.write("".join(line + "\n" for line in found))
        f.write("".join("FAIL %s\n" % line for line in failures))
    for line in found:
        print("  " + line if len(line) < 200 else "  " + line[:200] + " ...")
    for line in failures:
        print("FAIL " + line)
    if failures:
        print("lef_check: FAIL, %d problems" % len(failures))
        return 1
    print("lef_check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
