# Release 1.1: soft decisions negated, as a functional ECO on release 1.0's
# routed database
include = ["signoff/icecap_crx.limits.toml", "signoff/icecap_crx_common.toml"]
name = "icecap_crx-1.1"
design = "build/eco/src/design.json"

[vars]
flow_build = "build/flow"
eco_build = "build/eco"

[files]
synth = "$eco_build/1_synth.v"
odb = "$eco_build/final.odb"
gds = "$eco_build/final.gds"

[frozen]
start = "$flow_build/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
layers = ["TopMetal1", "TopVia1"]
reason = "release 1.1 changes only the derotator's soft-decision logic, patched into release 1.0's routed database"

[[fault]]
patch = "tests/faults/soft_sign_1_0.patch"
build = "make eco-rtl"
fails = "bench"
