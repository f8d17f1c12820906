# Release 1.0, built by the flow from rtl/
include = ["signoff/icecap_crx.limits.toml", "signoff/icecap_crx_common.toml"]
design = "design.json"

# The flow's folder, which a run can move (-D flow_build=...)
[vars]
flow_build = "build/flow"

[files]
synth = "$flow_build/1_synth.v"
odb = "$flow_build/final.odb"
gds = "$flow_build/final.gds"
