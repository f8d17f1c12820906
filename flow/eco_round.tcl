# Sizing round of the patch on its extraction
#
# The patch stage repairs the new cones on placement estimates and global
# routes. This round reads the extraction of the routed patch
# (flow/eco_extract.tcl, with the kit's cut resistances, as the finishing
# stage extracts), maximum RC at the slow corner and minimum at the fast
# one, and resizes only cells that the patch added; every other cell and
# every net that no added cell drives is held. It inserts no buffer and swaps no pin, so that every net keeps its
# extracted wire and only pin loads change. Resized cells are legalized
# with every other cell locked, and the nets whose pins changed are routed
# again.
source flow/common.tcl
source flow/sram_blockages.tcl
source flow/parasitics.tcl
set eco_build $::env(ECO_BUILD)
read_db $::env(ROUND_INPUT)
set ::clock_tree_built 1
read_mode_sdc $::env(FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
read_rc_corners $::env(ROUND_SPEF)
# Worst setup and hold at the changed registers' data pins
source $::env(CONE_FILE)
set root_pins {}
foreach root $cone_roots {
  lassign $root name pin
  set found [get_pins $name/$pin]
  if {[llength $found] != 1} {
    error "no single pin $name/$pin"
  }
  lappend root_pins $found
}
proc report_roots {root_pins} {
  foreach kind {max min} {
    set worst ""
    foreach pin $root_pins {
      set slack [get_property $pin slack_$kind]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    puts [format "Round: changed registers, worst %s slack %.3f ns (slow and fast corners)" \
      [expr {$kind eq "max" ? "setup" : "hold"}] $worst]
  }
}

puts "Round: extraction of the routed patch"
report_worst_slack -max
report_worst_slack -min
report_tns
report_roots $root_pins

# Cells that the patch added, from its record
set added [dict create]
set record [open $::env(PATCH_RECORD)]
while {[gets $record line] >= 0} {
  lassign $line kind name
  if {$kind eq "added"} {
    dict set added $name 1
  }
}
close $record
if {[dict size $added] == 0} {
  error "$::env(PATCH_RECORD) lists no added cell"
}

# Connections, masters and places of every instance, to find the nets that
# change
proc net_signatures {block} {
  set signatures {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]@[$inst getLocation]/[$inst getOrient]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}
set before [net_signatures $block]

set base_cells [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $added $name]} {
    dict set base_cells $name [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
}
set masters [dict create]
dict for {name -} $added {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "added cell $name of $::env(PATCH_RECORD) is not in $::env(ROUND_INPUT)"
  }
  dict set masters $name [[$inst getMaster] getName]
}

# Every other cell, and every net that no added cell drives, is held.
set held {}
foreach inst [$block getInsts] {
  if {![dict exists $added [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net isDoNotTouch]} {
    continue
  }
  set driven 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [dict exists $added [[$iterm getInst] getName]]} {
      set driven 1
    }
  }
  if {!$driven} {
    $net setDoNotTouch 1
    lappend held $net
  }
}

set congestion {}
if {$::env(ALLOW_CONGESTION)} {
  set congestion -allow_congestion
}
set sram_blockages [add_sram_blockages]
# The resizer reports each change to the global router, which must be
# started first (signal 11 in GlobalRouter::addDirtyNet otherwise).
global_route -start_incremental
repair_timing -setup -setup_margin $::env(ROUND_SETUP_MARGIN) -skip_buffer_removal -skip_buffering \
  -skip_gate_cloning -skip_pin_swap
puts "Round: after resizing, on the extraction with the new pin loads"
report_worst_slack -max
report_tns
report_roots $root_pins
foreach object $held {
  $object setDoNotTouch 0
}

set resized 0
set resized_record [open $eco_build/round_cells.txt w]
dict for {name master} $masters {
  set now [[[$block findInst $name] getMaster] getName]
  if {$now ne $master} {
    puts $resized_record "resized $name $master $now"
    incr resized
  }
}
close $resized_record
puts "Round: $resized added cells resized"

# Resized cells are legalized with every other cell locked, and their nets
# routed again. With no cell resized, the routed patch goes on as it is.
if {$resized > 0} {
  # Legalization moves only the added cells.
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $added [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set disturbed 0
  dict for {name cell} $base_cells {
    set inst [$block findInst $name]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {$now ne $cell} {
      puts "Round: $name changed from $cell to $now"
      incr disturbed
    }
  }
  if {$disturbed > 0} {
    error "$disturbed cells that the patch did not add changed master or place"
  }

  set changed 0
  dict for {name pins} [net_signatures $block] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
      continue
    }
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr changed
  }
  puts "Round: $changed nets routed again"
  global_route -end_incremental {*}$congestion
  set_thread_count $::env(ROUTE_THREADS)
  detailed_route -output_drc $eco_build/round_drc.rpt -verbose 1
  set_thread_count $::env(NUM_CORES)
}
remove_sram_blockages $sram_blockages

write_db $::env(ROUND_OUTPUT)
