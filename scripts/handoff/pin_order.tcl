# Pin order of each edge, from the final database

set db_path $::env(HANDOFF_DB)
set pin_dir $::env(PIN_DIR)
set pin_out $::env(PIN_OUT)

set failures 0
proc fail {name text} {
  puts "FAIL $name: $text"
  incr ::failures
}

if {![file exists $db_path]} {
  puts "FAIL database: $db_path missing (must exist)"
  puts "pin_order: FAIL, no database"
  exit 1
}
read_db $db_path
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

proc microns {value} {
  return [format %.3f [expr {$value / $::dbu}]]
}

proc read_pin_file {path} {
  set channel [open $path]
  set pins {}
  foreach line [split [read $channel] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
      lappend pins $line
    }
  }
  close $channel
  return $pins
}

# Constant driver: a tie cell, straight or through buffers
proc tie_driven {net} {
  for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_tie* $master]} {
      return 1
    }
    if {![string match sg13g2_buf_* $master]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}

# Unread input: its net, through buffers, reaches no other cell
proc unread {net} {
  if {$net eq "NULL"} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || ![unread [[$inst findITerm X] getNet]]} {
      return 0
    }
  }
  return 1
}

# Pins by edge
set edges [dict create south {} north {} east {} west {}]
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set net [$bterm getNet]
  set kind logic
  if {[$bterm getIoType] eq "OUTPUT" && [tie_driven $net]} {
    set kind constant
  } elseif {[$bterm getIoType] eq "INPUT" && [unread $net]} {
    set kind unread
  }
  lappend ports [list $name [string tolower [$bterm getIoType]] $kind]
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1 || [llength [[lindex $bpins 0] getBoxes]] != 1} {
    fail $name "[llength $bpins] pins (one pin of one shape)"
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  lassign $die_box die_x0 die_y0 die_x1 die_y1
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box yMin] == $die_y0} {
    set edge south
    set along $x
  } elseif {[$box yMax] == $die_y1} {
    set edge north
    set along $x
  } elseif {[$box xMax] == $die_x1} {
    set edge east
    set along $y
  } elseif {[$box xMin] == $die_x0} {
    set edge west
    set along $y
  } else {
    fail $name "shape [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] off the die edge (on an edge)"
    continue
  }
  dict lappend edges $edge [list $along $name $layer [microns $x] [microns $y]]
}

file mkdir $pin_out
dict for {edge pins} $edges {
  if {[llength $pins] == 0} {
    continue
  }
  set pins [lsort -integer -index 0 $pins]
  set order [lmap pin $pins {lindex $pin 1}]
  set direction [expr {$edge eq "east" || $edge eq "west" ? "south to north" : "west to east"}]
  set out [open $pin_out/$edge.txt w]
  puts $out "# $edge edge, $direction: pin, layer, centre x and y in um, from $db_path"
  foreach pin $pins {
    puts $out [join [lrange $pin 1 end] " "]
  }
  close $out
  set source $pin_dir/$edge.txt
  if {![file exists $source]} {
    fail $edge "[llength $pins] pins, no pin file $source (a file for each edge with pins)"
    continue
  }
  set planned [read_pin_file $source]
  if {$order ne $planned} {
    set index 0
    while {[lindex $order $index] eq [lindex $planned $index]} {
      incr index
    }
    fail $edge "position [expr {$index + 1}] holds '[lindex $order $index]', the pin file '[lindex $planned $index]' ([llength $order] pins against [llength $planned], the order of $source)"
  } else {
    puts "PASS $edge: [llength $order] pins in the order of $source"
  }
}
foreach source [glob -nocomplain $pin_dir/*.txt] {
  set edge [file rootname [file tail $source]]
  if {![dict exists $edges $edge] || [llength [dict get $edges $edge]] == 0} {
    fail $edge "no pin on the edge of $source (its pins)"
  }
}

set out [open $::env(PORT_FILE) w]
foreach port [lsort -index 0 $ports] {
  puts $out [join $port " "]
}
close $out

if {$failures > 0} {
  puts "pin_order: FAIL, $failures problems"
  exit 1
}
puts "pin_order: PASS"
