# Clock arrival of a hold path in one session, at the fast corner (fast
# Liberty, minimum-RC SPEF), for scripts/handoff/sdc_clock_check.sh.
#
# CLOCK_CHECK_ROLE=handoff (OpenSTA, sta): reads the fast Liberty views and
#   the hand-off set's netlist, minimum-RC SPEF and the mode's hand-off SDC, and
#   nothing of the project's build; reports the worst hold path into a
#   register data pin.
# CLOCK_CHECK_ROLE=reference (openroad): reads the final database, the same
#   SPEF and the project's constraints with the clock trees marked built, as
#   the project's own timing sessions do; reports the worst hold path into
#   the pin that the hand-off session named (CLOCK_CHECK_ENDPOINT).
#
# The path report goes to CLOCK_CHECK_REPORT and into the log. Prints one
# line: clock_check ROLE MODE endpoint PIN launch KIND VALUE
# capture KIND VALUE slack VALUE, where KIND is ideal or propagated and VALUE
# the clock network delay in ns. A session that cannot find the path or the
# lines prints FAIL.

set role $::env(CLOCK_CHECK_ROLE)
set mode $::env(CLOCK_CHECK_MODE)
foreach lib $::env(CLOCK_CHECK_LIBS) {
  read_liberty $lib
}
if {$role eq "handoff"} {
  read_verilog $::env(CLOCK_CHECK_NETLIST)
  link_design $::env(CLOCK_CHECK_TOP)
  read_sdc $::env(CLOCK_CHECK_SDC)
} elseif {$role eq "reference"} {
  read_db $::env(CLOCK_CHECK_DB)
  set ::clock_tree_built 1
  read_sdc $::env(CLOCK_CHECK_SDC)
} else {
  puts "FAIL clock_check: unknown role $role"
  exit 1
}
read_spef $::env(CLOCK_CHECK_SPEF)

if {$role eq "handoff"} {
  set to [all_registers -data_pins]
} else {
  set to [get_pins -quiet $::env(CLOCK_CHECK_ENDPOINT)]
  if {[llength $to] != 1} {
    puts "FAIL clock_check: reference: pin $::env(CLOCK_CHECK_ENDPOINT) not found"
    exit 1
  }
}
set ends [find_timing_paths -path_delay min -to $to -group_path_count 1 -sort_by_slack]
if {[llength $ends] == 0} {
  puts "FAIL clock_check: $role $mode: no hold path"
  exit 1
}
set path_end [lindex $ends 0]
set endpoint [get_full_name [get_property $path_end endpoint]]
set slack [get_property $path_end slack]
set report_file $::env(CLOCK_CHECK_REPORT)
# The full format gives each clock's network delay in one line, ideal or
# propagated; the full_clock format, in the log only, expands the tree.
sta::redirect_file_begin $report_file
report_checks -path_delay min -to [get_pins $endpoint] -group_path_count 1 -format full -digits 4
sta::redirect_file_end
set in [open $report_file]
set report [read $in]
close $in
puts $report
report_checks -path_delay min -to [get_pins $endpoint] -group_path_count 1 -format full_clock -digits 4
set found [regexp -all -inline -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock network delay \((ideal|propagated)\)} $report]
if {[llength $found] != 6} {
  puts "FAIL clock_check: $role $mode: [expr {[llength $found] / 3}] clock network delay lines, not 2 (launch and capture)"
  exit 1
}
lassign $found - launch_value launch_kind - capture_value capture_kind
puts [format "clock_check %s %s endpoint %s launch %s %s capture %s %s slack %.4f" \
  $role $mode $endpoint $launch_kind $launch_value $capture_kind $capture_value $slack]
