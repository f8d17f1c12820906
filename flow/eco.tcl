# Routed ECO round of one mode: repair what extraction shows, reroute what changed

source flow/common.tcl
source flow/clock_tree.tcl
source flow/sram_blockages.tcl
source flow/port_delay.tcl
source flow/parasitics.tcl
set backend_build $::env(BACKEND_BUILD)
set mode $::env(ECO_MODE)
set round_name $::env(ECO_NAME)
read_db $::env(ECO_INPUT)
set ::clock_tree_built 1
read_mode_sdc $::env([string toupper $mode]_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use [get_lib_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_dllr* sg13g2_dlh*}]

set block [ord::get_db_block]
read_rc_corners $::env(ECO_SPEF)

# Rerouted nets may cross the bank channels, which overflow at global route.
set congestion {}
if {$::env(ALLOW_CONGESTION)} {
  set congestion -allow_congestion
}

set roots {}
foreach wrapper {u_clk_smp_mux u_clk_fec_mux u_pclk_mux} {
  lappend roots [$block findInst $wrapper.u_mux]
}

# Extracted parasitics over placement estimates: unchanged nets keep their
# extraction, new and changed ones are estimated
proc eco_parasitics {spef} {
  estimate_parasitics -placement
  read_rc_corners $spef
}

# Spread of the three tree means in scan mode, at the slow corner
proc tree_means {roots} {
  set means {}
  foreach mux $roots {
    lappend means [list $mux [mean_arrival $mux]]
  }
  return [lsort -real -index 1 $means]
}

proc scan_imbalance {roots} {
  if {$::mode ne "scan"} {
    return 0
  }
  set means [tree_means $roots]
  set spread [expr {[lindex $means end 1] - [lindex $means 0 1]}]
  puts [format "ECO scan: tree means %s, spread %.3f ns" \
    [join [lmap entry $means {format "%s %.3f" [[lindex $entry 0] getName] [lindex $entry 1]}] ", "] $spread]
  return [expr {$spread > $::env(SCAN_TREE_TOLERANCE)}]
}

proc violations {} {
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  set slew [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  puts [format "ECO %s: setup %.3f ns, hold %.3f ns, slew %d, capacitance %d" \
    $::mode $setup $hold $slew $capacitance]
  return [expr {$setup < 0 || $hold < 0 || $slew + $capacitance > 0}]
}

# Connections and places of every instance, to find the nets that change
proc net_signatures {block} {
  set signatures {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[$inst getOrient]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# The detailed router's last report on the input database
set routing_report $::env(ECO_DRC_INPUT)
set marked_by_router [expr {[file exists $routing_report] && [file size $routing_report] > 0}]

# Clock nets over the fanout limit
# The tree builder gave pclk's root buffer 32 loads against Liberty's limit
# of 8. Such a net is split among new clock buffers, one for each group of up
# to 8 loads by position, which adds a stage to that tree. In a func round
# one scan pad of the tree comes out for it, since a pad is the same stage;
# the scan round then balances the trees by measurement.
proc split_clock_nets {roots} {
  set block [ord::get_db_block]
  set limit $::env(CTS_CLUSTER_SIZE)
  set split 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm X] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] <= $limit} {
      continue
    }
    set sorted [lsort -command {apply {{a b} {
      set pa [[$a getInst] getLocation]
      set pb [[$b getInst] getLocation]
      expr {[lindex $pa 0] + [lindex $pa 1] < [lindex $pb 0] + [lindex $pb 1] ? -1 : 1}
    }}} $loads]
    set index 0
    for {set first 0} {$first < [llength $sorted]} {incr first $limit} {
      set group [lrange $sorted $first [expr {$first + $limit - 1}]]
      set sum_x 0
      set sum_y 0
      foreach iterm $group {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
      }
      set count [llength $group]
      insert_clock_buffer $group [$inst getName]_split_$index \
        [expr {$sum_x / $count}] [expr {$sum_y / $count}]
      incr index
    }
    puts "ECO: [$net getName] had [llength $loads] loads, split among $index buffers"
    incr split
    if {$::mode eq "scan"} {
      continue
    }
    foreach mux $roots {
      if {[string match "*_[[[$mux findITerm X] getNet] getName]*" [$inst getName]]
          && [remove_scan_pad $mux]} {
        puts "ECO: one scan pad of [$mux getName] removed"
      }
    }
  }
  return $split
}

# A new cell named name, whose input takes the net of the given loads and
# whose output drives them on a net of its own (name_net), placed at x y.
# A load on a dont_touch instance is moved all the same and keeps its mark.
# Returns the new cell.
proc buffer_loads {master name loads x y} {
  set block [ord::get_db_block]
  set net [[lindex $loads 0] getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set inner [odb::dbNet_create $block ${name}_net]
  foreach load $loads {
    set inst [$load getInst]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $load disconnect
    $load connect $inner
    $inst setDoNotTouch $held
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $inner
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Buffers at SRAM pins over the slew or capacitance limit
# repair_design finds these on the extracted nets but cannot mend them in a
# round (it times its own changes without wires, EST-0027): in run
# signoff-w6-eco3 FIFO A_DIN pins kept slews up to 1.42 ns (limit 0.595) and
# bank A_DOUT pins loads up to 70.8 fF (limit 64). An input pin over its
# slew limit gets a buffer beside it, which alone drives it; an output pin
# over its load limit drives one buffer beside it, which takes its loads.
# A pin counts as over its limit once it stands within margin percent of
# it: in run signoff-closure a bank A_DOUT pin that this round's view left
# under 64 fF read 64.47 fF at sign-off, after later rounds had rerouted
# its loads. Returns the number of buffers added.
proc macro_pin_buffers {master margin} {
  set block [ord::get_db_block]
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -max_count 10000000 -digits 6 -no_line_splits
  set text [sta::redirect_string_end]
  set pins {}
  set read 0
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)/(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+[-0-9.]+\s+\((VIOLATED|MET)\)} $line -> inst_name pin_name limit actual]} {
      incr read
      if {$limit <= 0 || $actual <= $limit * (1.0 - $margin / 100.0)} {
        continue
      }
      set inst [$block findInst $inst_name]
      if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
        dict set pins $inst_name/$pin_name [list $inst $pin_name]
      }
    }
  }
  if {$read == 0} {
    error "macro_pin_buffers: no slew or load check read from report_check_types"
  }
  set added 0
  dict for {name entry} $pins {
    lassign $entry inst pin_name
    set iterm [$inst findITerm $pin_name]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set box [$iterm getBBox]
    set safe [regsub -all {[^A-Za-z0-9_]} $name _]
    if {[$block findInst macro_pin_buffer_$safe] ne "NULL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set loads [list $iterm]
    } else {
      foreach bterm [$net getBTerms] {
        error "macro pin $name drives port [$bterm getName]"
      }
      set loads {}
      foreach load [$net getITerms] {
        if {$load ne $iterm} {
          lappend loads $load
        }
      }
    }
    buffer_loads $master macro_pin_buffer_$safe $loads [$box xMin] [expr {[$box yMin] - 2000}]
    incr added
  }
  puts "ECO: $added buffers at SRAM pins over their slew or load limit or within $margin% of it"
  return $added
}

# A buffer after the driver of each signal net whose extraction shows a
# load pin over its slew limit or the driver over its load limit. In run
# signoff-rc (8171e45) the last func round's electrical repair stopped with
# RSZ-0074, and sign-off read six pins over the slew limit at the slow
# corner, worst place20139/A at 3.244 ns (limit 2.507): an sg13g2_o21ai_1
# drives net _089135_ over about 440 um to two loads. The buffer stands
# at the driver and takes every load, so the driver sees a short wire.
# SRAM pins are left to macro_pin_buffers, clock nets to the tree and the
# clock-pin buffers, and nets that reach a port to the port buffers.
# Returns the number of buffers added.
proc net_drive_buffers {master} {
  set block [ord::get_db_block]
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators -max_count 10000000 -digits 6 -no_line_splits
  set text [sta::redirect_string_end]
  set nets [dict create]
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
      continue
    }
    set pin [get_pins -quiet $pin_name]
    if {[llength $pin] != 1} {
      # a port: its own buffer stands behind it
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
      error "net_drive_buffers: pin $pin_name has no database pin"
    }
    if {[[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    dict set nets [$net getName] $net
  }
  set added 0
  dict for {name net} $nets {
    if {[llength [$net getBTerms]] > 0} {
      puts "ECO: net $name over its slew or load limit reaches a port, left to the port buffer"
      continue
    }
    set driver ""
    set loads {}
    set clock 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        lappend loads $iterm
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
          set clock 1
        }
      }
    }
    if {$driver eq "" || [llength $loads] == 0 || $clock} {
      puts "ECO: net $name over its slew or load limit left alone (clock pin or no cell driver)"
      continue
    }
    set driver_inst [$driver getInst]
    if {[[$driver_inst getMaster] isBlock]} {
      continue
    }
    set safe [regsub -all {[^A-Za-z0-9_]} $name _]
    if {[$block findInst drive_buffer_$safe] ne "NULL"} {
      continue
    }
    lassign [$driver_inst getLocation] x y
    buffer_loads $master drive_buffer_$safe $loads $x $y
    puts "ECO: net $name over its slew or load limit, buffer drive_buffer_$safe after [$driver_inst getName] takes its [llength $loads] loads"
    incr added
  }
  puts "ECO: $added buffers after drivers of nets over their slew or load limit"
  return $added
}

# A buffer beside each register clock pin whose slew at the slow corner
# stands over the limit given, on a net of its own. Sign-off allows 150 ps
# of clock-pin slew at the typical corner, which the rounds do not load. In
# run signoff-clean one synchroniser flop under the FIFO SRAM hung on a
# trunk net of the tree whose driver stood above the SRAM: 180.9 ps at the
# slow corner and 150.13 ps at the typical one, the worst of 6,257 clock
# pins at both.
proc clock_pin_buffers {master limit} {
  set block [ord::get_db_block]
  set added 0
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $limit} {
      continue
    }
    set name [get_full_name $pin]
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
      error "clock pin $name has no database pin"
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set safe [regsub -all {[^A-Za-z0-9_]} $name _]
    lassign [$inst getLocation] x y
    buffer_loads $master clock_pin_buffer_$safe [list $iterm] $x $y
    [$block findNet clock_pin_buffer_${safe}_net] setSigType CLOCK
    puts [format "ECO: clock pin %s at %.1f ps, buffered" $name [expr {$slew * 1e3}]]
    incr added
  }
  return $added
}

# One round, on the input's extracted parasitics
if {[violations] || [scan_imbalance $roots] || $marked_by_router} {
  set before [net_signatures $block]
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }

  # Reroute setup
  remove_fillers
  set sram_blockages [add_sram_blockages]
  global_route -start_incremental
  split_clock_nets $roots

  # Nets left with violations by the routing stage are ripped up and routed
  # again from global route. Reconnecting a pin marks the net as changed
  # for the incremental global router.
  if {$marked_by_router} {
    set report [open $routing_report]
    set marked [lsort -unique [regexp -all -inline {net:[^ \n]+} [read $report]]]
    close $report
    foreach entry $marked {
      set net [$block findNet [string range $entry 4 end]]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      set iterm [lindex [$net getITerms] 0]
      set inst [$iterm getInst]
      set held [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $iterm disconnect
      $iterm connect $net
      $inst setDoNotTouch $held
      puts "ECO: [$net getName] routed again"
    }
  }
  # Scan tree balance
  # A pad is added ahead of the earliest tree, or taken from the latest one
  # while that stands out, until the means agree. The means are taken on the
  # extraction with only the changed nets estimated: on placement estimates
  # alone, the scan round of run trial-grt-repair balanced the trees to
  # 0.058 ns, and their extraction read 0.104 ns at the slow corner.
  # A pad that the round adds is timed on its placement estimate, which read
  # about 0.02 ns faster than its route: in the scan round of run
  # trial-grt-repair at 04ef67c, pclk's four new pads left it 0.09 ns early
  # in the round's view against the extraction of the result. Each pad added
  # in this round therefore counts SCAN_PAD_ROUTE_BIAS later than its
  # estimate when the means are compared, and each one taken out that much
  # earlier.
  if {$mode eq "scan"} {
    eco_parasitics $::env(ECO_SPEF)
    set moved [dict create]
    for {set step 0} {$step < 40} {incr step} {
      set means [lsort -real -index 1 [lmap entry [tree_means $roots] {
        lassign $entry mux mean
        set count [expr {[dict exists $moved $mux] ? [dict get $moved $mux] : 0}]
        list $mux [expr {$mean + $count * $::env(SCAN_PAD_ROUTE_BIAS)}]
      }]]
      puts [format "ECO scan: step %d, means with the route bias %s" $step \
        [join [lmap entry $means {format "%s %.3f" [[lindex $entry 0] getName] [lindex $entry 1]}] ", "]]
      lassign [lindex $means 0] early early_mean
      lassign [lindex $means 1] middle middle_mean
      lassign [lindex $means end] late late_mean
      if {$late_mean - $early_mean <= $::env(SCAN_TREE_TOLERANCE)} {
        break
      }
      if {[llength [scan_pads $late]] > 0 && $late_mean - $middle_mean > $::env(SCAN_TREE_TOLERANCE)} {
        remove_scan_pad $late
        dict incr moved $late -1
      } else {
        add_scan_pad $early
        dict incr moved $early
      }
      eco_parasitics $::env(ECO_SPEF)
    }
    scan_imbalance $roots
    global_connect
  }

  # Placement estimates first, then the extraction over them: the nets that
  # the round leaves alone keep their extracted parasitics, and the resizer
  # estimates each net that it changes from placement. Without an estimate it
  # times a changed net without its wire (EST-0027): in a trial round a
  # fanout buffer (sg13g2_buf_1) that repair_design put on 0.15 pF counted
  # as fast, and the round that reported +0.145 ns measured -0.697 ns once
  # extracted. The estimate comes after the incremental global route has
  # started and the clock nets are split, and in a scan round after the tree
  # balancing; made before them, repair_design stopped with EST-0104
  # (inconsistent parasitics state).
  estimate_parasitics -placement
  read_rc_corners $::env(ECO_SPEF)

  # Repair
  # The wrappers' multiplexers are dont_touch, and rsz then stops with
  # RSZ-3009 on any net that reaches them, such as a reset pin's net that
  # needs removal delay in scan mode. Their flag is lifted for the repair
  # and set again after it.
  set multiplexers {}
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch] && [[$inst getMaster] getName] eq "sg13g2_mux2_2"} {
      $inst setDoNotTouch 0
      lappend multiplexers $inst
    }
  }
  # The round reads maximum RC at the slow corner, as sign-off does; the
  # margin covers the late derate and the nets that change in the round.
  repair_design -slew_margin $::env(ELECTRICAL_MARGIN) -cap_margin $::env(ELECTRICAL_MARGIN)

  # Setup reserve at the inputs
  # The scan round puts a delay chain behind each input, within the
  # functional slack that this round leaves (soft_ready had too little after
  # the clock stage). Setup is repaired here as if every input came later by
  # the reserve, with the chains held, and the input delays are set back
  # before anything is measured.
  set reserved {}
  if {$mode eq "func"} {
    foreach port [port_delay_ports] {
      set path [lindex [find_timing_paths -from [get_ports $port] -path_delay max -corner slow] 0]
      if {$path eq ""} {
        continue
      }
      set clock [get_property [get_property $path startpoint_clock] full_name]
      set arrival [get_property [lindex [get_property $path points] 0] arrival]
      set_input_delay -clock $clock -max [expr {$arrival + $::env(PORT_SETUP_RESERVE)}] [get_ports $port]
      lappend reserved [list $port $clock $arrival]
    }
  }
  set chains [get_cells -quiet port_delay_*]
  if {[llength $chains] > 0} {
    set_dont_touch $chains
  }
  # No buffer removal: in the last round of the clean run, repair_timing
  # stopped with signal 11 inside its buffer-removal move
  # (UnbufferMove, Resizer::stitchTrees) on the placement estimates. Run
  # again without it, the same round stopped with RSZ-0074 (no tree from the
  # global routes for a new rebuffer net), so a round with ECO_SIZING_ONLY
  # set only resizes cells and swaps pins.
  set moves {-skip_buffer_removal}
  if {[info exists ::env(ECO_SIZING_ONLY)] && $::env(ECO_SIZING_ONLY)} {
    lappend moves -skip_buffering -skip_gate_cloning
  }
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 {*}$moves
  if {[llength $chains] > 0} {
    unset_dont_touch $chains
  }
  foreach entry $reserved {
    lassign $entry port clock arrival
    set_input_delay -clock $clock -max $arrival [get_ports $port]
  }
  if {$mode eq "scan"} {
    # Input paths get their scan-mode hold from the chains behind the ports,
    # within the functional slack that the func round measured, as in the
    # clock stage.
    # The round's unchanged cells are locked meanwhile, so that legalization
    # moves only new and resized cells, and the extracted parasitics are read
    # again after the chains' placement estimates.
    set held {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
          && [dict get $masters $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
      }
    }
    # Each pass of the chain builder measures on the extraction, with the
    # new cells' nets estimated. On placement estimates alone, the later
    # passes read the scan_in ports' hold up to 0.38 ns better than the
    # extraction did (scan_in[1] +0.032 against -0.345 ns at the slow corner,
    # on the func round's database of run signoff-clean); with the chain
    # cells' fast-corner delay misread as well (see port_delay_measured),
    # those ports kept hold misses of up to -0.234 ns to sign-off. The
    # chains aim at a hold margin of their own (PORT_HOLD_ECO_MARGIN).
    set headroom [port_headroom_read $backend_build/port_headroom_eco.txt]
    set refresh [list eco_parasitics $::env(ECO_SPEF)]
    puts "ECO scan: [port_delay_build $headroom $::env(PORT_DELAY_ECO_MARGIN) $refresh $::env(PORT_HOLD_ECO_MARGIN)] port delay cells"
    foreach inst $held {
      $inst setPlacementStatus PLACED
    }
    read_rc_corners $::env(ECO_SPEF)
    set_false_path -hold -from [all_inputs]
  }
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN) \
    -max_buffer_percent 20
  # A hold cell far from its load can leave a slow edge at the end of a long
  # wire, as at the FIFO SRAM's data pins, which face away from the writer:
  # in run signoff-w6-eco3 they had slews up to 1.42 ns against 0.595.
  # macro_pin_buffers below puts a buffer beside each such pin. (Moving the
  # delay cells beside the pins instead, 121 of them on that database, left
  # the round's detailed routing with about 900 violations after nine
  # iterations, against 74 before.)
  # In the clean run's sizing-only round this repair stopped with RSZ-0074:
  # a resized cell's net no longer matched its incremental global route. The
  # round then goes on without it, and says so; the pin buffers below and
  # the next extraction still see what it would have mended. Any other
  # error still stops the round.
  if {[catch {repair_design -slew_margin $::env(ELECTRICAL_MARGIN) -cap_margin $::env(ELECTRICAL_MARGIN)} message]} {
    if {![string match *RSZ-0074* $message]} {
      error $message $::errorInfo
    }
    puts "ECO: electrical repair after hold repair not done: $message"
  }
  macro_pin_buffers sg13g2_buf_4 $::env(ELECTRICAL_MARGIN)
  net_drive_buffers sg13g2_buf_4
  clock_pin_buffers sg13g2_buf_4 $::env(CLOCK_PIN_SLEW)
  if {$mode eq "scan"} {
    unset_path_exceptions -hold -from [all_inputs]
  } else {
    port_headroom_write [port_setup_headroom] $backend_build/port_headroom_eco.txt
  }
  foreach inst $multiplexers {
    $inst setDoNotTouch 1
  }

  # Only new and resized cells move during legalization.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
        && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Reroute
  set after [net_signatures $block]
  set changed 0
  dict for {name pins} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
      continue
    }
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr changed
  }
  puts "ECO: $changed nets rerouted"
  global_route -end_incremental {*}$congestion
  set_thread_count $::env(ROUTE_THREADS)
  detailed_route -output_drc $backend_build/eco_${round_name}_drc.rpt -verbose 1
  set_thread_count $::env(NUM_CORES)

  # The rerouted nets can break antenna rules again.
  set antenna_round 0
  while {[check_antennas] > 0 && $antenna_round < $::env(ANTENNA_ITERATIONS)} {
    incr antenna_round
    repair_antennas sg13g2_antennanp {*}$congestion
    global_connect
    set_thread_count $::env(ROUTE_THREADS)
    detailed_route -output_drc $backend_build/eco_${round_name}_drc.rpt -verbose 1
    set_thread_count $::env(NUM_CORES)
  }
  remove_sram_blockages $sram_blockages

  filler_placement $::env(FILL_CELLS)
  global_connect
}

check_placement
check_antennas -report_file $backend_build/eco_${round_name}_antennas.rpt
report_design_area
write_db $::env(ECO_OUTPUT)
