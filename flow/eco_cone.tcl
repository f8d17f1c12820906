# Fan-in cones of the ECO's changed registers, from the new synthesis

source flow/common.tcl

read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_verilog $::env(CONE_NETLIST)
link_design $::env(DESIGN_NAME)

set block [ord::get_db_block]

set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [[sta::sta_to_db_inst $cell] getName] 1
}

# Changed registers and their data pins
# ECO_REGISTERS names registers as the RTL does (u_derotator.dec_data[5]):
# the database escapes the brackets and Yosys appends the flop kind.
proc register_base {name} {
  return [lindex [split [string map {\\ ""} $name] "$"] 0]
}

set roots {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $registers $name]} {
    continue
  }
  foreach wanted $::env(ECO_REGISTERS) {
    if {[register_base $name] eq $wanted} {
      foreach pin $::env(ECO_REGISTER_PINS) {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
          error "register $name has no connected pin $pin"
        }
        lappend roots [list $name $pin [[$iterm getNet] getName]]
      }
      break
    }
  }
}
if {[llength $roots] != [llength $::env(ECO_REGISTERS)] * [llength $::env(ECO_REGISTER_PINS)]} {
  error "[llength $roots] register pins found for [llength $::env(ECO_REGISTERS)] registers"
}

# Backward walk
# A cone ends at a register or SRAM output and at a port. A net without a
# driver would be a constant, which the patch has no rule for, so it stops
# the stage. Synthesis leaves ABC's buffers in the netlist, which the
# floorplan stage removes in the flow; here a buffer's output net stands
# for its input net, and the patch buffers the new nets itself.
set cells [dict create]
set leaves [dict create]
set aliases [dict create]
set visited [dict create]
set pending [lmap root $roots {lindex $root 2}]
while {[llength $pending] > 0} {
  set pending [lassign $pending net_name]
  if {[dict exists $visited $net_name]} {
    continue
  }
  dict set visited $net_name 1
  set net [$block findNet $net_name]
  set driver ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      dict set leaves $net_name [list port [$bterm getName] ""]
      set driver $bterm
    }
  }
  if {$driver ne ""} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    error "net $net_name of the cone has no driver"
  }
  set inst [$driver getInst]
  set inst_name [$inst getName]
  if {[dict exists $registers $inst_name] || [[$inst getMaster] isBlock]} {
    dict set leaves $net_name [list register $inst_name [[$driver getMTerm] getName]]
    continue
  }
  if {[dict exists $cells $inst_name]} {
    continue
  }
  if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    set input [[$inst findITerm A] getNet]
    dict set aliases $net_name [$input getName]
    lappend pending [$input getName]
    continue
  }
  set connections {}
  foreach iterm [$inst getITerms] {
    set pin_net [$iterm getNet]
    if {$pin_net eq "NULL" || [$pin_net isSpecial]} {
      continue
    }
    set direction [expr {[$iterm isOutputSignal] ? "out" : "in"}]
    lappend connections [list [[$iterm getMTerm] getName] $direction [$pin_net getName]]
    if {$direction eq "in"} {
      lappend pending [$pin_net getName]
    }
  }
  dict set cells $inst_name [list [[$inst getMaster] getName] $connections]
}

proc resolve {net_name} {
  while {[dict exists $::aliases $net_name]} {
    set net_name [dict get $::aliases $net_name]
  }
  return $net_name
}
set roots [lmap root $roots {lreplace $root 2 2 [resolve [lindex $root 2]]}]
dict for {name cell} $cells {
  lassign $cell master connections
  dict set cells $name [list $master [lmap connection $connections {
    lreplace $connection 2 2 [resolve [lindex $connection 2]]
  }]]
}

# Cone file, read by the patch stage
set out [open $::env(CONE_FILE) w]
puts $out "# Written by flow/eco_cone.tcl from $::env(CONE_NETLIST)"
puts $out [list set cone_roots $roots]
puts $out [list set cone_leaves $leaves]
puts $out [list set cone_cells $cells]
close $out

set masters [dict create]
dict for {name cell} $cells {
  dict incr masters [lindex $cell 0]
}
puts "Cone: [llength $roots] register pins, [dict size $cells] cells, [dict size $leaves] leaf nets, [dict size $aliases] buffers left out"
dict for {master count} $masters {
  puts "  $master $count"
}
dict for {net leaf} $leaves {
  puts "  leaf $net: $leaf"
}
