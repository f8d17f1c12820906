"""Write a mode's hand-off SDC: the project's constraints with every clock propagated.

Usage: python3 scripts/handoff/post_layout_sdc.py IN_SDC OUT_SDC HEADER

The project's constraints propagate the clocks only where the flow has set
::clock_tree_built, so that the stages before the clock tree time them as
ideal. The hand-off set is read after layout, with the netlist and SPEF of
the built trees, so its copy replaces that conditional block with an
unconditional set_propagated_clock. Fails if the block is not found exactly
once or anything of it is left.
"""

import sys

CONDITIONAL = (
    "if {[info exists ::clock_tree_built] && $::clock_tree_built} {\n"
    "  set_propagated_clock [all_clocks]\n"
    "}\n"
)
POST_LAYOUT = (
    "# Post-layout constraints: the clock trees are built, so every clock is\n"
    "# propagated. The hand-off step wrote this line in place of the flow's\n"
    "# condition, which propagates them only after its clock tree stage.\n"
    "set_propagated_clock [all_clocks]\n"
)


def fail(message):
    print(f"FAIL post_layout_sdc: {message}")
    return 1


def main():
    if len(sys.argv) != 4:
        return fail("usage: post_layout_sdc.py IN_SDC OUT_SDC HEADER")
    source, target, header = sys.argv[1:]
    text = open(source).read()
    count = text.count(CONDITIONAL)
    if count != 1:
        return fail(f"{source}: the conditional set_propagated_clock block occurs {count} times, not once")
    written = text.replace(CONDITIONAL, POST_LAYOUT)
    if "clock_tree_built" in written:
        return fail(f"{source}: another reference to clock_tree_built is left")
    lines = [line.strip() for line in written.splitlines()]
    if lines.count("set_propagated_clock [all_clocks]") != 1:
        return fail(f"{source}: set_propagated_clock [all_clocks] is not there exactly once")
    with open(target, "w") as out:
        out.write(f"# {header}\n")
        out.write(written)
    print(f"PASS post_layout_sdc: {target} propagates every clock")
    return 0


if __name__ == "__main__":
    sys.exit(main())
