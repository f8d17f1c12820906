# Antenna repair and fill of the patched database, in a session of its own

# repair_antennas stops with signal 11 inside RepairAntennas::setDiodeLoc
# (dbInst::getBBox) on the patched database, in the patch session and in a
# session of its own alike (run eco-fourth: six nets, each from a new cone
# to a decision register's D pin). The diodes are therefore placed here:
# one beside the gate of each net that check_antennas reports, legalized
# with every other cell held, and the nets routed again.
source flow/common.tcl
source flow/sram_blockages.tcl
set eco_build $::env(ECO_BUILD)
read_db $::env(ANTENNA_INPUT)
set ::clock_tree_built 1
read_mode_sdc $::env(FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

set congestion {}
if {$::env(ALLOW_CONGESTION)} {
  set congestion -allow_congestion
}
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set sram_blockages [add_sram_blockages]

# Nets and gate pins of check_antennas' report
proc antenna_pins {report} {
  check_antennas -report_file $report
  set pins {}
  set net ""
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[regexp {^Net:\s+(\S+)} $line -> net]} {
      continue
    }
    if {$net ne "" && [regexp {^\s+Pin:\s+(\S+)/(\S+)\s} $line -> inst pin]} {
      dict lappend pins $net [list $inst $pin]
    }
  }
  close $file
  return $pins
}

set antenna_round 0
set pins [antenna_pins $eco_build/antenna_round.rpt]
while {[dict size $pins] > 0 && $antenna_round < $::env(ANTENNA_ITERATIONS)} {
  incr antenna_round
  global_route -start_incremental
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set index 0
  dict for {net_name gates} $pins {
    set net [$block findNet $net_name]
    foreach gate $gates {
      lassign $gate inst_name pin
      set inst [$block findInst $inst_name]
      if {$net eq "NULL" || $inst eq "NULL"} {
        error "antenna report names $net_name and $inst_name, which the database lacks"
      }
      set diode [odb::dbInst_create $block $diode_master eco_antenna_${antenna_round}_$index]
      [$diode findITerm A] connect $net
      lassign [$inst getLocation] x y
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr index
    }
  }
  puts "Antenna round $antenna_round: $index diodes"
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect
  global_route -end_incremental {*}$congestion
  set_thread_count $::env(ROUTE_THREADS)
  detailed_route -output_drc $eco_build/antenna_drc.rpt -verbose 1
  set_thread_count $::env(NUM_CORES)
  set pins [antenna_pins $eco_build/antenna_round.rpt]
}
remove_sram_blockages $sram_blockages

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
check_antennas -report_file $eco_build/patch_antennas.rpt
report_design_area
write_db $::env(ANTENNA_OUTPUT)
