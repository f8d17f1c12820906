# Liberty views of the block for the hand-off, and their port arcs
# Usage: python3 liberty.py --views DIR --out DIR --sdc FUNC_SDC --ports FILE --sram-paths FILE --sram-dir DIR --macros NAME... [--report FILE]

import argparse
import fnmatch
import glob
import os
import re
import sys
import tkinter

CORNERS = ("slow", "typ", "fast")

# Stand-ins for the SDC commands that matter here. Each records what it is
# given; every other command is ignored.
SDC_STUBS = r"""
set ::delays {}
set ::constants {}
set ::hold_false {}
set ::clock_ports {}
proc strip_options {values} {
  set out {}
  foreach value $values {
    if {![string match -* $value]} { lappend out $value }
  }
  return $out
}
proc get_ports {args} {
  set out {}
  foreach pattern [concat {*}[strip_options $args]] { lappend out [list port $pattern] }
  return $out
}
proc all_inputs {args} { return [list [list input *]] }
proc all_outputs {args} { return [list [list output *]] }
proc get_cells {args} { return {} }
proc get_pins {args} { return {} }
proc get_clocks {args} { return {} }
proc all_clocks {args} { return {} }
proc record_delay {kind args} {
  set clock ""
  set index [lsearch -exact $args -clock]
  if {$index >= 0} { set clock [lindex $args [expr {$index + 1}]] }
  set min_max both
  if {"-max" in $args} { set min_max max }
  if {"-min" in $args} { set min_max min }
  lappend ::delays [list $kind $clock $min_max [lindex $args end]]
}
proc set_input_delay {args} { record_delay input {*}$args }
proc set_output_delay {args} { record_delay output {*}$args }
proc set_case_analysis {value objects} { lappend ::constants {*}$objects }
proc create_clock {args} { lappend ::clock_ports {*}[lindex $args end] }
proc set_false_path {args} {
  set index [lsearch -exact $args -from]
  if {$index >= 0 && "-hold" in $args} {
    lappend ::hold_false {*}[lindex $args [expr {$index + 1}]]
  }
}
proc unknown {args} { return {} }
"""


def sdc_references(sdc):
    """Clocks, constants and hold exceptions of the ports in an SDC."""
    tcl = tkinter.Tcl()
    tcl.eval(SDC_STUBS)
    tcl.eval("source {%s}" % sdc)
    split = tcl.splitlist
    delays = []
    for entry in split(tcl.eval("set ::delays")):
        kind, clock, min_max, objects = split(entry)
        delays.append((kind, clock, min_max, [tuple(split(o)) for o in split(objects)]))
    def objects(name):
        return [tuple(split(o)) for o in split(tcl.eval("set %s" % name))]
    return delays, objects("::constants"), objects("::hold_false"), objects("::clock_ports")


def port_pattern(pattern):
    """An SDC port pattern as an fnmatch pattern: brackets are literal."""
    return "".join("[[]" if c == "[" else "[]]" if c == "]" else c for c in pattern)


def matches(objects, name, direction):
    for kind, pattern in objects:
        if kind in ("port", direction) and fnmatch.fnmatchcase(name, port_pattern(pattern)):
            return True
    return False


def read_pins(lib):
    """Pins of the model with their direction and arcs {(clock, type)}."""
    pins = {}
    pin = None
    related = None
    with open(lib) as f:
        for line in f:
            m = re.match(r'\s*pin\("(.+)"\)', line)
            if m:
                pin = m.group(1)
                pins[pin] = {"direction": None, "arcs": set()}
                related = None
                continue
            if pin is None:
                continue
            m = re.match(r"\s*direction\s*:\s*(\w+)", line)
            if m and pins[pin]["direction"] is None:
                pins[pin]["direction"] = m.group(1)
            m = re.match(r'\s*related_pin\s*:\s*"(.+)"', line)
            if m:
                related = m.group(1)
            m = re.match(r"\s*timing_type\s*:\s*(\w+)", line)
            if m:
                pins[pin]["arcs"].add((related or "", m.group(1)))
                related = None
    return pins


def expected_arcs(direction, min_maxes):
    """Arc types the delays of a port call for."""
    if direction == "input":
        want = set()
        if min_maxes & {"max", "both"}:
            want.add("setup")
        if min_maxes & {"min", "both"}:
            want.add("hold")
        return want
    return {"clock_to_output"}


def arc_kind(timing_type):
    if timing_type.startswith("setup") or timing_type.startswith("recovery"):
        return "setup"
    if timing_type.startswith("hold") or timing_type.startswith("removal"):
        return "hold"
    if timing_type in ("rising_edge", "falling_edge"):
        return "clock_to_output"
    return timing_type


def check_corner(lib, sdc_data, port_kinds):
    delays, constants, hold_false, clock_ports = sdc_data
    pins = read_pins(lib)
    rows = []
    failures = []
    for name in sorted(pins):
        pin = pins[name]
        direction = pin["direction"]
        if name in ("VDD", "VSS"):
            continue
        found = {}
        for clock, timing_type in pin["arcs"]:
            found.setdefault(arc_kind(timing_type), set()).add(clock)
        if matches(clock_ports, name, direction):
            rows.append((name, "clock", "-", " ".join(sorted(found))))
            continue
        clocks = {}
        for kind, clock, min_max, objects in delays:
            if kind == direction and matches(objects, name, direction):
                clocks.setdefault(clock, set()).add(min_max)
        arcs = " ".join("%s/%s" % (k, c) for k in sorted(found) for c in sorted(found[k])) or "none"
        if matches(constants, name, direction):
            rows.append((name, "-", "constant in func (case analysis)", arcs))
            continue
        if direction == "output" and port_kinds.get(name) == "constant":
            rows.append((name, "-", "constant (tie cell)", arcs))
            continue
        if direction == "input" and port_kinds.get(name) == "unread" and not found:
            rows.append((name, "-", "unread (reaches no cell)", arcs))
            continue
        if not clocks:
            rows.append((name, "-", "no delay in the SDC", arcs))
            if found:
                failures.append("%s: arcs %s without a delay in the SDC (none)" % (name, arcs))
            continue
        if len(clocks) > 1:
            failures.append("%s: delays on clocks %s (one)" % (name, " ".join(sorted(clocks))))
        clock = sorted(clocks)[0]
        want = expected_arcs(direction, clocks[clock])
        if direction == "input" and matches(hold_false, name, direction):
            want.discard("hold")
        missing = sorted(k for k in want if clock not in found.get(k, set()))
        other = sorted("%s/%s" % (k, c) for k in found for c in found[k] if c != clock)
        note = "missing " + " ".join(missing) if missing else "complete"
        if direction == "input" and "hold" not in want:
            note += ", no hold (false path in the SDC)"
        rows.append((name, clock, note, arcs))
        if missing:
            failures.append("%s: no %s arc against %s (%s)" % (name, " or ".join(missing), clock, " ".join(sorted(want))))
        if other:
            failures.append("%s: arcs against other clocks %s (only %s)" % (name, " ".join(other), clock))
    return rows, failures


def sram_views(sram_dir, macros):
    views = []
    for macro in macros:
        for path in sorted(glob.glob(os.path.join(sram_dir, "lib", macro + "_*.lib"))):
            views.append(os.path.basename(path))
    return views


def header(corner, views, sram_paths, macros):
    with open(sram_paths) as f:
        entries = [line.split() for line in f if line.strip() and not line.startswith("#")]
    through = [e for e in entries if len(e) >= 4 and e[3] != "-"]
    corner_views = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m55C"}
    lines = [
        "Icecap-CRX timing model, %s corner, functional mode (constraints/func.sdc)." % corner,
        "SRAM Liberty views in the kit for the block's SRAMs:",
    ] + ["  %s" % view for view in views] + [
        "The kit characterizes these SRAMs at 1.08 V 125 C, 1.20 V 25 C and 1.32 V -55 C only.",
    ]
    if corner == "fast":
        lines += [
            "This corner's standard cells are at 1.32 V -40 C, and the SRAMs' 1.32 V -55 C",
            "view stands in for their -40 C figures, which the kit does not give: every",
            "figure of this model that rests on an SRAM arc or pin is an estimate.",
        ]
        if through:
            lines.append("Port checks whose worst path at this corner passes an SRAM:")
            lines += ["  %s %s through %s" % (e[0], e[1], e[3]) for e in through]
        else:
            lines += [
                "No port's worst path at this corner passes an SRAM (%d port checks" % len(entries),
                "traced from the final database, minimum RC), so no arc here is an SRAM arc;",
                "the SRAMs' -55 C view enters only as the load of their pins on nets that",
                "these paths share.",
            ]
    else:
        lines.append("At this corner the SRAM views match the corner; none of them is an estimate.")
    return "/*\n" + "".join(" * %s\n" % line for line in lines) + " */\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--ports", required=True)
    parser.add_argument("--sram-paths", required=True)
    parser.add_argument("--sram-dir", required=True)
    parser.add_argument("--macros", nargs="+", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    sdc_data = sdc_references(args.sdc)
    with open(args.ports) as f:
        port_kinds = {line.split()[0]: line.split()[2] for line in f if len(line.split()) >= 3}
    views = sram_views(args.sram_dir, args.macros)
    if not views:
        print("FAIL sram_views: no SRAM Liberty view under %s/lib (one for each corner)" % args.sram_dir)
        return 1

    failures = 0
    report = ["# port clock arcs_status arcs_found, for each corner"]
    for corner in CORNERS:
        source = os.path.join(args.views, "icecap_crx_%s.lib" % corner)
        target = os.path.join(args.out, "icecap_crx_%s.lib" % corner)
        if not os.path.exists(source):
            print("FAIL %s: %s missing (must exist)" % (corner, source))
            failures += 1
            continue
        rows, problems = check_corner(source, sdc_data, port_kinds)
        with open(source) as f:
            text = f.read()
        with open(target, "w") as f:
            f.write(header(corner, views, args.sram_paths, args.macros))
            f.write(text)
        report.append("")
        report.append("corner %s (%s)" % (corner, os.path.basename(target)))
        report += ["%s %s %s: %s" % row for row in rows]
        without = [row[0] for row in rows if row[3] == "none"]
        report.append("ports without arcs: %d: %s" % (len(without), " ".join(without)))
        for problem in problems:
            print("FAIL %s/%s" % (corner, problem))
            failures += 1
        if not problems:
            print("PASS %s: every clocked port has its arcs, %d ports without arcs (constant, unread or no delay)"
                  % (corner, len(without)))
    with open(args.report, "w") as f:
        f.write("\n".join(report) + "\n")
    if failures:
        print("liberty: FAIL, %d problems" % failures)
        return 1
    print("liberty: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
