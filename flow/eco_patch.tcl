# Functional patch: the new cones replace the old ones in the routed database

source flow/common.tcl
source flow/sram_blockages.tcl
set eco_build $::env(ECO_BUILD)
read_db $::env(PATCH_INPUT)
set ::clock_tree_built 1
read_mode_sdc $::env(FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set db [ord::get_db]
source $::env(CONE_FILE)

set congestion {}
if {$::env(ALLOW_CONGESTION)} {
  set congestion -allow_congestion
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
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

set ::sequential [dict create]
foreach cell [all_registers -cells] {
  dict set ::sequential [[sta::sta_to_db_inst $cell] getName] 1
}

puts "Patch: [dict size $::sequential] registers and latches"

proc is_register {inst} {
  return [dict exists $::sequential [$inst getName]]
}

proc is_diode {inst} {
  return [string match sg13g2_antenna* [[$inst getMaster] getName]]
}

# Changed registers, found by their names in the new synthesis
set registers [dict create]
foreach root $cone_roots {
  lassign $root name pin net_name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "changed register $name is not in $::env(PATCH_INPUT)"
  }
  dict set registers $name $inst
}

# Old cones
# The combinational cells between the changed registers' data pins and the
# registers, SRAMs and ports behind them, with the antenna diodes on their
# nets. The sweep below may remove only these.
set old_cone [dict create]
set visited [dict create]
set pending {}
foreach root $cone_roots {
  lassign $root name pin
  lappend pending [[[dict get $registers $name] findITerm $pin] getNet]
}
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  if {[dict exists $visited [$net getName]]} {
    continue
  }
  dict set visited [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[is_diode $inst]} {
      dict set old_cone [$inst getName] 1
    }
    if {![$iterm isOutputSignal] || [is_register $inst] || [[$inst getMaster] isBlock]} {
      continue
    }
    dict set old_cone [$inst getName] 1
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && ![[$input getNet] isSpecial]} {
        lappend pending [$input getNet]
      }
    }
  }
}
puts "Patch: the old cones hold [dict size $old_cone] cells"

# Registers that each old cone cell feeds, from a walk of its own for each
# changed register. The new cone cells take the sites of old cells that fed
# the same registers (below).
set old_roots [dict create]
set index 0
foreach root $cone_roots {
  lassign $root name pin
  set pending [list [[[dict get $registers $name] findITerm $pin] getNet]]
  set visited [dict create]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {[dict exists $visited [$net getName]]} {
      continue
    }
    dict set visited [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] || [is_register $inst] || [[$inst getMaster] isBlock]} {
        continue
      }
      dict set old_roots [$inst getName] $index 1
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL" && ![[$input getNet] isSpecial]} {
          lappend pending [$input getNet]
        }
      }
    }
  }
  incr index
}

# The same for the new cone cells, from the cone netlist
set cone_drivers [dict create]
dict for {name cell} $cone_cells {
  foreach connection [lindex $cell 1] {
    lassign $connection pin direction net_name
    if {$direction eq "out"} {
      dict set cone_drivers $net_name $name
    }
  }
}
set new_roots [dict create]
set index 0
foreach root $cone_roots {
  set pending [list [lindex $root 2]]
  set visited [dict create]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net_name]
    if {[dict exists $visited $net_name] || ![dict exists $cone_drivers $net_name]} {
      continue
    }
    dict set visited $net_name 1
    set cell_name [dict get $cone_drivers $net_name]
    dict set new_roots $cell_name $index 1
    foreach connection [lindex [dict get $cone_cells $cell_name] 1] {
      lassign $connection pin direction input
      if {$direction eq "in"} {
        lappend pending $input
      }
    }
  }
  incr index
}

set before [net_signatures $block]
set statuses [dict create]
set base_cells [dict create]
set base_nets [dict create]
foreach net [$block getNets] {
  dict set base_nets [$net getName] 1
}
foreach inst [$block getInsts] {
  dict set statuses [$inst getName] [$inst getPlacementStatus]
  dict set base_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Reroute setup
# Fill leaves no free site, so it comes out here and goes in again in
# flow/eco_antenna.tcl.
remove_fillers
set sram_blockages [add_sram_blockages]
global_route -start_incremental

# Leaf buffers
# Each register output that feeds a new cone drives one new buffer beside
# the register, which takes all of the cone's loads on that signal, so that
# the 1.0 nets keep their loads and the new nets can be repaired alone.
set nets [dict create]
set added {}
set index 0
dict for {net_name leaf} $cone_leaves {
  lassign $leaf kind name pin
  if {$kind ne "register"} {
    error "cone leaf $net_name is a $kind ($name): the patch joins cones to registers and SRAMs only"
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "cone leaf register $name is not in $::env(PATCH_INPUT)"
  }
  set source [[$inst findITerm $pin] getNet]
  if {$source eq "NULL"} {
    error "cone leaf $name/$pin has no net in $::env(PATCH_INPUT)"
  }
  set buffer [odb::dbInst_create $block [$db findMaster $::env(PATCH_LEAF_BUFFER)] eco_leaf_$index]
  set net [odb::dbNet_create $block eco_leaf_${index}_net]
  [$buffer findITerm A] connect $source
  [$buffer findITerm X] connect $net
  lassign [center $inst] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  dict set nets $net_name $net
  lappend added $buffer
  incr index
}

# Cone cells and their nets
set index 0
set cell_roots [dict create]
dict for {name cell} $cone_cells {
  lassign $cell master_name connections
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "cell $name of the cone has an unknown master $master_name"
  }
  set inst [odb::dbInst_create $block $master eco_cone_$index]
  set roots {}
  if {[dict exists $new_roots $name]} {
    set roots [dict keys [dict get $new_roots $name]]
  }
  dict set cell_roots eco_cone_$index $roots
  foreach connection $connections {
    lassign $connection pin direction net_name
    if {![dict exists $nets $net_name]} {
      dict set nets $net_name [odb::dbNet_create $block eco_net_[dict size $nets]]
    }
    [$inst findITerm $pin] connect [dict get $nets $net_name]
  }
  lappend added $inst
  incr index
}

# Data pins of the changed registers
set old_nets {}
foreach root $cone_roots {
  lassign $root name pin net_name
  set inst [dict get $registers $name]
  set iterm [$inst findITerm $pin]
  lappend old_nets [$iterm getNet]
  if {![dict exists $nets $net_name]} {
    error "register $name/$pin: net $net_name is neither a cone output nor a leaf"
  }
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect [dict get $nets $net_name]
  $inst setDoNotTouch $held
}

# Dead gates
# A net left with no load but antenna diodes loses its driver and its
# diodes, and the walk goes on through the driver's inputs.
set removed {}
set freed {}
set pending $old_nets
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  set driver ""
  set diodes {}
  set loads 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $inst
    } elseif {[is_diode $inst]} {
      lappend diodes $inst
    } else {
      incr loads
    }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0} {
    continue
  }
  if {$driver ne "" && ([is_register $driver] || [[$driver getMaster] isBlock])} {
    continue
  }
  set inputs {}
  if {$driver ne ""} {
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        lappend inputs [$iterm getNet]
      }
    }
  }
  foreach inst [concat $diodes [list $driver]] {
    if {$inst eq ""} {
      continue
    }
    set name [$inst getName]
    if {![dict exists $old_cone $name]} {
      error "the sweep reached $name, which is not in the old cones"
    }
    lappend removed $name
    if {![is_diode $inst]} {
      set roots {}
      if {[dict exists $old_roots $name]} {
        set roots [dict keys [dict get $old_roots $name]]
      }
      lappend freed [concat [center $inst] [list $roots]]
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    if {[lsearch -exact $pending $input] < 0} {
      lappend pending $input
    }
  }
}
puts "Patch: [llength $added] cells added, [llength $removed] removed"

# Placement
# A new cell starts at the mean of the cells it connects to, the new ones
# taken at their current estimate, and legalization then moves only the
# new cells to free sites.
set positions [dict create]
foreach inst $added {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set positions [$inst getName] [center $inst]
  }
}
for {set pass 0} {$pass < 30} {incr pass} {
  foreach inst $added {
    set name [$inst getName]
    if {[string match eco_leaf_* $name]} {
      continue
    }
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        set neighbour_name [$neighbour getName]
        if {$neighbour_name eq $name} {
          continue
        }
        if {[dict exists $positions $neighbour_name]} {
          lassign [dict get $positions $neighbour_name] x y
        } elseif {[$neighbour isPlaced]} {
          lassign [center $neighbour] x y
        } else {
          continue
        }
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    if {$count > 0} {
      dict set positions $name [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}
# Each cone cell then takes a free place of a removed cell that fed the
# same registers, the nearest to its estimate, so that the new cones lie
# where the placer had put the old ones, lane by lane. From the estimates
# alone, the first patch spread the cones over about 250 um between the
# real-part and decision registers, away from the sites that the old cones
# had left, and read -8.475 ns at sign-off. Taking the nearest free place
# of any removed cell, in the order of the netlist (run eco-fourth), split
# connected cells between the old cones' clusters, about 300 um apart, and
# read -1.680 ns. Cells that feed fewer registers choose first; a site
# whose old cell fed at least half of the same registers comes before one
# that shares some, and that before any other.
# 0: the two sets of registers share at least half of their union, 1: they
# share some, 2: none
proc root_class {a b} {
  set common 0
  foreach item $a {
    if {[lsearch -exact -integer $b $item] >= 0} {
      incr common
    }
  }
  set union [expr {[llength $a] + [llength $b] - $common}]
  if {$common > 0 && 2 * $common >= $union} {
    return 0
  } elseif {$common > 0} {
    return 1
  }
  return 2
}
set slots $freed
set order {}
foreach inst $added {
  set name [$inst getName]
  if {![dict exists $positions $name]} {
    error "new cell $name has no placed neighbour"
  }
  set roots {}
  if {[dict exists $cell_roots $name]} {
    set roots [dict get $cell_roots $name]
  }
  lappend order [list $inst [llength $roots] $roots]
}
set classes [dict create]
array set class_count {0 0 1 0 2 0}
foreach entry [lsort -integer -index 1 $order] {
  lassign $entry inst count roots
  set name [$inst getName]
  lassign [dict get $positions $name] x y
  if {![string match eco_leaf_* $name] && [llength $slots] > 0} {
    set best -1
    set best_key {}
    set index 0
    foreach slot $slots {
      lassign $slot slot_x slot_y slot_roots
      set distance [expr {abs($slot_x - $x) + abs($slot_y - $y)}]
      set pair $roots|$slot_roots
      if {![dict exists $classes $pair]} {
        dict set classes $pair [root_class $roots $slot_roots]
      }
      set key [list [dict get $classes $pair] $distance]
      if {$best < 0 || [lindex $key 0] < [lindex $best_key 0]
          || ([lindex $key 0] == [lindex $best_key 0] && [lindex $key 1] < [lindex $best_key 1])} {
        set best $index
        set best_key $key
      }
      incr index
    }
    incr class_count([lindex $best_key 0])
    lassign [lindex $slots $best] x y
    set slots [lreplace $slots $best $best]
  }
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}
puts "Patch: cone cells on sites of old cells with the same registers\
  (at least half in common) $class_count(0), with some in common $class_count(1), other $class_count(2)"

proc legalize_new {block statuses} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $statuses [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
legalize_new $block $statuses

# Repair of the new cones
# The 1.0 cells and nets are held, so that only the new cells are resized
# and only the new nets get buffers. The cones come from a netlist of
# unit-drive cells, and release 1.0's cones had been sized by every repair
# of the flow: a first patch without timing repair read -8.475 ns at the
# slow corner at sign-off (cfg_soft_shift[0] to dec_data[2]), where its
# placement estimate had read -5.08 ns.
proc hold_base {block statuses base_nets} {
  set held {}
  foreach inst [$block getInsts] {
    if {[dict exists $statuses [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  foreach net [$block getNets] {
    if {![$net isSpecial] && [dict exists $base_nets [$net getName]] && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  return $held
}

proc release_base {held} {
  foreach object $held {
    $object setDoNotTouch 0
  }
}

set held [hold_base $block $statuses $base_nets]
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $::env(PATCH_SETUP_MARGIN) -skip_buffer_removal
release_base $held
legalize_new $block $statuses
puts "Patch: placement estimates after repair"
report_worst_slack -max

# Nets whose pins changed lose their wires and are routed again.
proc unroute_changed {block before} {
  set changed 0
  dict for {name pins} [net_signatures $block] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
      continue
    }
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr changed
    }
  }
  return $changed
}

# Global route, and setup repair on its parasitics
# Placement estimates run a net straight across an SRAM, which the routers
# go round, so the cones are repaired again once their nets have global
# routes, as the routing stage does for the whole block.
puts "Patch: wires of [unroute_changed $block $before] changed nets removed"
global_route -end_incremental {*}$congestion
estimate_parasitics -global_routing
puts "Patch: global routes"
report_worst_slack -max
set held [hold_base $block $statuses $base_nets]
global_route -start_incremental
repair_timing -setup -setup_margin $::env(PATCH_SETUP_MARGIN) -skip_buffer_removal -skip_last_gasp
release_base $held
legalize_new $block $statuses
puts "Patch: wires of [unroute_changed $block $before] more nets removed"
global_route -end_incremental {*}$congestion
estimate_parasitics -global_routing
puts "Patch: global routes after repair"
report_worst_slack -max
report_worst_slack -min

# Every 1.0 cell but the removed ones keeps its master and place.
set disturbed 0
dict for {name cell} $base_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {$now ne $cell && ![string match sg13g2_fill_* [lindex $cell 0]]} {
    puts "Patch: $name changed from $cell to $now"
    incr disturbed
  }
}
if {$disturbed > 0} {
  error "$disturbed cells of the input database changed master or place"
}

# Detailed route
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $eco_build/patch_drc.rpt -verbose 1
set_thread_count $::env(NUM_CORES)

remove_sram_blockages $sram_blockages

# Patch record
# Antenna diodes come later, in flow/eco_antenna.tcl, and are not listed.
set record [open $eco_build/patch_cells.txt w]
foreach name [lsort $removed] {
  puts $record "removed $name"
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $statuses $name] && ![string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    puts $record "added $name [[$inst getMaster] getName]"
  }
}
close $record

write_db $::env(PATCH_OUTPUT)
