# Clock insertion delay and skew by mode, clock and corner

set skew_limits [dict create clk_smp 0.5 clk_fec 0.6 pclk 0.6 scan_clk 0.6]
set insertion_limit 2.7
set means_limit [expr {[info exists ::env(CLOCK_MEANS_LIMIT)] ? $::env(CLOCK_MEANS_LIMIT) : 0.1}]
set modes [dict create func {clk_smp clk_fec pclk} scan {scan_clk}]
if {[info exists ::env(CLOCK_MODES)]} {
  set modes [dict filter $modes key {*}$::env(CLOCK_MODES)]
}
set corners {slow typ fast}

# One session a mode and corner
# With several corners loaded, a clock's latency mixes them, so this script
# runs itself once for each mode and corner and gathers the results.
if {![info exists ::env(CLOCK_SESSION)]} {
  set failures 0
  set items 0
  foreach path [list $::env(CLOCK_DB) $::env(CLOCK_SPEF) $::env(FUNC_SDC) $::env(SCAN_SDC)] {
    if {![file exists $path]} {
      puts "FAIL input: $path missing (must exist)"
      incr failures
    }
  }
  if {$failures > 0} {
    puts "clock_tree: inputs missing, nothing measured"
    exit 1
  }
  set log_dir $::env(CLOCK_LOG_DIR)
  file mkdir $log_dir
  foreach mode [dict keys $modes] {
    foreach corner $corners {
      set log $log_dir/${mode}_$corner.log
      set ::env(CLOCK_SESSION) "$mode $corner"
      set status [catch {exec openroad -no_init -threads 4 -exit [info script] > $log 2>@1}]
      set channel [open $log]
      set lines [regexp -all -inline -line {^(?:PASS|FAIL) .*$} [read $channel]]
      close $channel
      foreach line $lines {
        puts $line
        incr items
        if {[string match FAIL* $line]} {
          incr failures
        }
      }
      set expected [expr {2 * [llength [dict get $modes $mode]] + 1 + ($mode eq "scan")}]
      if {$status != 0 || [llength $lines] != $expected} {
        puts "FAIL $mode/$corner/session: [llength $lines] items, exit status $status, see $log ($expected items, status 0)"
        incr failures
        incr items
      }
    }
  }
  if {$failures > 0} {
    puts "clock_tree: $failures of $items items failed, arrivals without derates"
    exit 1
  }
  puts "clock_tree: all $items items passed, arrivals without derates"
  exit 0
}

lassign $::env(CLOCK_SESSION) mode corner
define_corners $corner
foreach lib $::env([string toupper $corner]_LIBS) {
  read_liberty -corner $corner $lib
}
read_db $::env(CLOCK_DB)
set ::clock_tree_built 1
read_sdc $::env([string toupper $mode]_SDC)
read_spef -corner $corner $::env(CLOCK_SPEF)

# The SDC's 5% derates are taken off, so that the figures are the tree's
# own delays at this corner.
unset_timing_derate

# Sinks
# Every register, latch and macro clock pin, under the one clock that
# reaches it in this mode
set sinks [dict create]
foreach pin [all_registers -clock_pins] {
  foreach clock [get_property $pin clocks] {
    dict lappend sinks [get_name $clock] $pin
  }
}

# Parasitics
# Every net that drives a sink must carry the SPEF's parasitics, or the
# figures would rest on a stale or foreign SPEF.
utl::redirectStringBegin
report_parasitic_annotation -report_unannotated
set unannotated [dict create]
foreach name [regexp -all -inline -line {^ \S+$} [utl::redirectStringEnd]] {
  dict set unannotated [string map {\\ {}} [string trim $name]] 1
}
set drivers [dict create]
dict for {clock pins} $sinks {
  foreach pin $pins {
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
      dict set drivers [get_full_name $driver] 1
    }
  }
}
set missing 0
foreach driver [dict keys $drivers] {
  if {[dict exists $unannotated $driver]} {
    incr missing
  }
}
set label [expr {$missing == 0 ? "PASS" : "FAIL"}]
puts "$label $mode/$corner/parasitics: $missing of [dict size $drivers] sink nets without parasitics (none)"

# Insertion delay and skew
# The clock edge at the port is time zero, so a sink's arrival is its
# insertion delay. Skew is the latest late arrival less the earliest early
# one.
foreach clock [dict get $modes $mode] {
  if {![dict exists $sinks $clock]} {
    puts "FAIL $mode/$clock/$corner/insertion: no sinks (at least one)"
    puts "FAIL $mode/$clock/$corner/skew: no sinks (at least one)"
    continue
  }
  set latest ""
  set earliest ""
  set late_sum 0.0
  foreach pin [dict get $sinks $clock] {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    set late_sum [expr {$late_sum + $late}]
    if {$latest eq "" || $late > $latest} {
      set latest $late
      set latest_pin [get_full_name $pin]
    }
    if {$earliest eq "" || $early < $earliest} {
      set earliest $early
      set earliest_pin [get_full_name $pin]
    }
  }
  set count [llength [dict get $sinks $clock]]
  set skew [expr {$latest - $earliest}]
  set skew_limit [dict get $skew_limits $clock]
  puts "$clock $corner: latest $latest_pin, earliest $earliest_pin"
  set label [expr {$latest <= $insertion_limit ? "PASS" : "FAIL"}]
  puts [format "%s %s/%s/%s/insertion: %.3f ns over %d sinks, mean %.3f ns (at most %.1f ns)" \
    $label $mode $clock $corner $latest $count [expr {$late_sum / $count}] $insertion_limit]
  set label [expr {$skew <= $skew_limit ? "PASS" : "FAIL"}]
  puts [format "%s %s/%s/%s/skew: %.3f ns, %.3f to %.3f ns (at most %.1f ns)" \
    $label $mode $clock $corner $skew $earliest $latest $skew_limit]
}

# Scan tree means
# In scan mode scan_clk drives all three trees through their multiplexers,
# and the trees' mean arrivals must agree at every corner. A sink belongs to
# the multiplexer found by walking its clock net up through buffers,
# inverters and clock gates. The tree builder's dummy loads are no sinks.
proc clock_tree_of {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  while {1} {
    set net [$iterm getNet]
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match *_mux.u_mux [$inst getName]]} {
      return [$inst getName]
    }
    if {![regexp {^sg13g2_(buf|inv|lgcp|slgcp)_} [[$inst getMaster] getName]]} {
      return ""
    }
    set iterm [$inst findITerm [expr {[$inst findITerm CLK] eq "NULL" ? "A" : "CLK"}]]
  }
}

if {$mode eq "scan"} {
  set sums [dict create]
  set counts [dict create]
  set strays 0
  foreach pin [dict get $sinks scan_clk] {
    set tree [clock_tree_of $pin]
    if {$tree eq ""} {
      incr strays
      continue
    }
    if {![dict exists $sums $tree]} {
      dict set sums $tree 0.0
      dict set counts $tree 0
    }
    dict set sums $tree [expr {[dict get $sums $tree] + [get_property $pin arrival_max_rise]}]
    dict incr counts $tree
  }
  set means {}
  dict for {tree sum} $sums {
    lappend means [list $tree [expr {$sum / [dict get $counts $tree]}] [dict get $counts $tree]]
  }
  set means [lsort -real -index 1 $means]
  if {[llength $means] != 3 || $strays > 0} {
    puts "FAIL scan/$corner/tree_means: [llength $means] trees, $strays sinks under no multiplexer (three trees, none)"
  } else {
    set spread [expr {[lindex $means end 1] - [lindex $means 0 1]}]
    set label [expr {$spread <= $means_limit ? "PASS" : "FAIL"}]
    puts [format "%s scan/%s/tree_means: spread %.3f ns, %s (at most %.3f ns)" $label $corner $spread \
      [join [lmap entry $means {format "%s %.3f ns over %d sinks" {*}$entry}] ", "] $means_limit]
  }
}
