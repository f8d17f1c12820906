# Worst setup and hold of the hand-off set in one mode and corner, with a
# given set of Liberty views, in an OpenSTA session that reads only the
# hand-off netlist, SPEF and SDC (scripts/handoff/liberty_revision.sh).
# A report without limits: it shows what a receiver who times the block with
# another revision of the standard-cell views would read.
#
# Environment: REVISION_NAME, REVISION_LIBS, REVISION_NETLIST, REVISION_SDC,
# REVISION_SPEF, REVISION_MODE, REVISION_CORNER.

foreach lib $::env(REVISION_LIBS) {
  read_liberty $lib
}
read_verilog $::env(REVISION_NETLIST)
link_design icecap_crx
read_sdc $::env(REVISION_SDC)
read_spef $::env(REVISION_SPEF)

set setup [worst_slack -max]
set hold [worst_slack -min]
set tns [total_negative_slack -max]
set failing [llength [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
puts [format "liberty_revision %s %s %s setup %.4f tns %.4f failing_endpoints %d hold %.4f" \
  $::env(REVISION_NAME) $::env(REVISION_MODE) $::env(REVISION_CORNER) $setup $tns $failing $hold]
report_checks -path_delay max -format end -group_path_count 5
report_checks -path_delay min -format end -group_path_count 5
