# Placement estimates against extraction on a routed database
#
# For every signal net whose pins span at least 20 um (half perimeter), the
# wire capacitance at the slow corner from the placement estimates that the
# stages before routing use, and from the extraction (max-RC copy). Writes a
# table that scripts/wire_estimates.py summarises.
#
#   DB=routed.odb SPEF=routed.spef OUT=table.txt openroad -exit scripts/wire_estimates.tcl
#
# Needs SLOW_LIBS, FAST_LIBS, FLOW_BUILD and PLATFORM_DIR as the flow's
# stages do.

source flow/common.tcl
source flow/parasitics.tcl
read_db $::env(DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_mode_sdc constraints/func.sdc
set scene [sta::find_scene slow]

set rows {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set box [$net getTermBBox]
  if {$box eq "NULL"} {
    continue
  }
  set hpwl [expr {([$box dx] + [$box dy]) / 1000.0}]
  if {$hpwl < 20} {
    continue
  }
  lappend rows [list [$net getName] $hpwl [llength [$net getITerms]]]
}

estimate_parasitics -placement
set estimate_wns [sta::worst_slack -max -corner slow]
set estimates {}
foreach row $rows {
  set net [get_nets -quiet [lindex $row 0]]
  if {$net eq ""} {
    error "net [lindex $row 0] not found in timing"
  }
  lappend estimates [$net wire_capacitance $scene max]
}

read_rc_corners $::env(SPEF)
set extracted_wns [sta::worst_slack -max -corner slow]

set out [open $::env(OUT) w]
puts $out "# placement estimate WNS [format %.3f $estimate_wns] ns, extracted WNS [format %.3f $extracted_wns] ns (func, slow)"
puts $out "net hpwl_um pins estimate_fF extracted_fF"
foreach row $rows estimate $estimates {
  set net [get_nets [lindex $row 0]]
  puts $out "[join $row { }] [format %.2f [expr {$estimate * 1e15}]] [format %.2f [expr {[$net wire_capacitance $scene max] * 1e15}]]"
}
close $out
puts "wire_estimates: [llength $rows] nets written to $::env(OUT)"
