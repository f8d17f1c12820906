# Worst slacks of one mode at the slow, typical and fast corners

source flow/parasitics.tcl

set mode $::env(HANDOFF_MODE)
set spef $::env(HANDOFF_SPEF)
set corner_libs [dict create slow $::env(SLOW_LIBS) typ $::env(TYP_LIBS) fast $::env(FAST_LIBS)]
set corner_spef [dict create slow [rc_corner_spef $spef max] typ $spef fast [rc_corner_spef $spef min]]

define_corners {*}[dict keys $corner_libs]
dict for {corner libs} $corner_libs {
  foreach lib $libs {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(HANDOFF_DB)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
dict for {corner path} $corner_spef {
  read_spef -corner $corner $path
}

set out [open $::env(SLACK_FILE) w]
puts $out "# mode corner setup_slack_ns hold_slack_ns spef"
dict for {corner path} $corner_spef {
  set setup [worst_slack -corner $corner -max]
  set hold [worst_slack -corner $corner -min]
  set line [format "%s %s %.3f %.3f %s" $mode $corner $setup $hold [file tail $path]]
  puts $out $line
  puts "timing: $line"
}
close $out

if {![info exists ::env(SRAM_FILE)] || $::env(SRAM_FILE) eq ""} {
  exit 0
}

# Ports whose worst path at the fast corner passes an SRAM
proc sram_on_path {path_end} {
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set inst [$pin instance]
    if {$inst ne "NULL" && [string match RM_IHPSG13_* [get_property $inst ref_name]]} {
      return [get_full_name $inst]
    }
  }
  return ""
}

set out [open $::env(SRAM_FILE) w]
puts $out "# port check slack_ns sram (fast corner, $mode mode; - when the worst path passes no SRAM)"
set through 0
foreach port [lsort [lmap port [get_ports *] {get_full_name $port}]] {
  set object [get_ports $port]
  if {[get_property $object direction] eq "input"} {
    set checks {setup max -from hold min -from}
  } else {
    set checks {output_max max -to output_min min -to}
  }
  foreach {check delay direction} $checks {
    set ends [find_timing_paths $direction $object -path_delay $delay -corner fast -group_path_count 1]
    if {[llength $ends] == 0} {
      continue
    }
    set end [lindex $ends 0]
    set sram [sram_on_path $end]
    if {$sram ne ""} {
      incr through
    }
    puts $out [format "%s %s %.3f %s" $port $check [get_property $end slack] [expr {$sram eq "" ? "-" : $sram}]]
  }
}
close $out
puts "timing: $through port checks at the fast corner with an SRAM on the worst path"
