# Distances from the die edges to the shapes of one database
#
# One line per edge and kind, as "edge EDGE KIND LAYER DISTANCE um OBJECT"
# or "edge EDGE KIND none", then the summary lines. A via is measured by its
# whole outline, enclosures included, and named by its cut layer. The layer
# of rows, cells and macros is "-".

if {![info exists ::env(OUTSIDE_DB)]} {
  puts "outside_distances: OUTSIDE_DB is not set"
  exit 1
}
set path $::env(OUTSIDE_DB)
if {![file exists $path]} {
  puts "outside_distances: $path missing"
  exit 1
}
if {[catch {read_db $path} message]} {
  puts "outside_distances: $path unreadable: $message"
  exit 1
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "outside_distances: $path holds no block"
  exit 1
}
set tech [ord::get_db_tech]
set micron [expr {double([$block getDbUnitsPerMicron])}]

set die [$block getDieArea]
if {[$die dx] <= 0 || [$die dy] <= 0} {
  puts "outside_distances: $path has no die area"
  exit 1
}
set die_west [$die xMin]
set die_south [$die yMin]
set die_east [$die xMax]
set die_north [$die yMax]
set edges {west south east north}

# Nearest shape of a kind to each edge, as {distance layer object}
proc measure {kind layer object xmin ymin xmax ymax} {
  set distances [list [expr {$xmin - $::die_west}] [expr {$ymin - $::die_south}] \
    [expr {$::die_east - $xmax}] [expr {$::die_north - $ymax}]]
  foreach edge $::edges distance $distances {
    if {![info exists ::nearest($edge,$kind)] || $distance < [lindex $::nearest($edge,$kind) 0]} {
      set ::nearest($edge,$kind) [list $distance $layer $object]
    }
  }
}

proc cut_layer {via} {
  if {![info exists ::cut_layers($via)]} {
    set ::cut_layers($via) [$via getName]
    foreach box [$via getBoxes] {
      if {[[$box getTechLayer] getType] eq "CUT"} {
        set ::cut_layers($via) [[$box getTechLayer] getName]
        break
      }
    }
  }
  return $::cut_layers($via)
}

# Pins
set pin_shapes 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      measure pins [[$box getTechLayer] getName] [$bterm getName] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      incr pin_shapes
    }
  }
}

# Signal wires
# The Tcl interface has no shape iterator for a dbWire, so the opcodes are
# walked here and dbWire getShape builds each segment and via. The opcode is
# in the low five bits (0 path, 1 short, 2 junction, 4 x, 5 y, 6 colinear,
# 7 via, 8 tech via, 13 virtual wire, 14 rect), and bit 0x80 of a via marks
# an exit on its top layer. The first point of a path (an x and a y) and the
# point that restates a junction are no shapes. A junction refers to the
# opcode it branches from, so the layer after every opcode is kept. A patch
# (rect) is given as offsets from the last point.
proc measure_wire {wire kinds object} {
  set layers {}
  set layer ""
  set points 0
  set start 0
  set length [$wire length]
  for {set index 0} {$index < $length} {incr index} {
    set opcode [$wire getOpcode $index]
    switch [expr {$opcode & 0x1f}] {
      0 - 1 - 13 {
        set layer [[odb::dbTechLayer_getTechLayer $::tech [$wire getData $index]] getName]
        set points 0
      }
      2 {
        set layer [lindex $layers [$wire getData $index]]
        set points 0
      }
      4 - 5 - 6 {
        if {$start} {
          set start 0
        } elseif {$points == 0} {
          set start [expr {($opcode & 0x1f) == 4}]
          incr points
        } else {
          set shape [$wire getShape $index]
          set shape_layer [[$shape getTechLayer] getName]
          foreach kind $kinds {
            measure $kind $shape_layer $object [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
          }
          odb::delete_dbShape $shape
          incr points
        }
      }
      7 - 8 {
        set shape [$wire getShape $index]
        set via [expr {($opcode & 0x1f) == 7 ? [$shape getVia] : [$shape getTechVia]}]
        foreach kind $kinds {
          measure $kind [cut_layer $via] $object [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        }
        odb::delete_dbShape $shape
        set layer [expr {$opcode & 0x80 ? [[$via getTopLayer] getName] : [[$via getBottomLayer] getName]}]
      }
      14 {
        lassign [$wire getCoord $index] x y
        lassign [lmap step {0 1 2 3} {$wire getData [expr {$index + $step}]}] x1 y1 x2 y2
        foreach kind $kinds {
          measure $kind $layer $object [expr {$x + min($x1, $x2)}] [expr {$y + min($y1, $y2)}] \
            [expr {$x + max($x1, $x2)}] [expr {$y + max($y1, $y2)}]
        }
      }
    }
    lappend layers $layer
  }
}

# Every net counts under wires, and a net without a block pin under
# internal-wires as well, so that the wires that reach the pins can be told
# from the rest.
set wired_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set kinds [expr {[$net getBTermCount] > 0 ? {wires} : {wires internal-wires}}]
  measure_wire $wire $kinds [$net getName]
  incr wired_nets
}

# Supply
set supply_shapes 0
set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        set layer [cut_layer $via]
      } else {
        set layer [[$box getTechLayer] getName]
      }
      if {$layer ni $supply_layers} {
        lappend supply_layers $layer
      }
      measure "supply $layer" $layer [$net getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      incr supply_shapes
    }
  }
}
set supply_layers [lsort -command {apply {{a b} {
  expr {[[$::tech findLayer $a] getNumber] - [[$::tech findLayer $b] getNumber]}
}}} $supply_layers]

# Rows, cells and macros
set rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  measure rows - [$row getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  incr rows
}

set cells 0
set macros 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    measure macros - [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    incr macros
  } else {
    measure cells - [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    incr cells
  }
}

# Report
set kinds {pins wires internal-wires}
if {[llength $supply_layers] == 0} {
  lappend kinds supply
}
foreach layer $supply_layers {
  lappend kinds "supply $layer"
}
lappend kinds rows cells macros

proc nearest_text {edge kind} {
  if {![info exists ::nearest($edge,$kind)]} {
    return none
  }
  lassign $::nearest($edge,$kind) distance layer object
  return [format "%s %.3f um %s" $layer [expr {$distance / $::micron}] $object]
}

foreach edge $edges {
  foreach kind $kinds {
    puts "edge $edge [lindex $kind 0] [nearest_text $edge $kind]"
  }
}

# Summary
# Everything else is the nearest of every kind but the pins and the wires of
# nets with a block pin.
puts [format "summary die %.3f x %.3f um in %s" [expr {[$die dx] / $micron}] [expr {[$die dy] / $micron}] $path]
puts "summary measured $pin_shapes pin shapes, $wired_nets nets with wires, $supply_shapes supply shapes, $rows rows, $cells placed cells, $macros placed macros"
foreach edge $edges {
  set others {}
  foreach kind [lrange $kinds 2 end] {
    if {[info exists nearest($edge,$kind)]} {
      lappend others [concat $nearest($edge,$kind) [list [lindex $kind 0]]]
    }
  }
  set text "summary $edge pins [nearest_text $edge pins]"
  if {[llength $others] == 0} {
    append text ", nothing else"
  } else {
    lassign [lindex [lsort -real -index 0 $others] 0] distance layer object kind
    append text [format ", everything else from %.3f um (%s %s %s)" [expr {$distance / $micron}] $kind $layer $object]
  }
  puts $text
}
