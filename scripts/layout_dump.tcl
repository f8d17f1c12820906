# Text dump of a database for scripts/layout_picture.py and scripts/clock_picture.py, which run it as
# LAYOUT_DB=FILE.odb LAYOUT_DUMP=FILE.txt openroad -no_init -threads 4 -exit scripts/layout_dump.tcl
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set dump [open $::env(LAYOUT_DUMP) w]

proc box_text {box} {
  return "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

proc box_centre {box} {
  return "[expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]"
}

puts $dump "dbu [$block getDefUnits]"
puts $dump "die [box_text [$block getDieArea]]"
puts $dump "core [box_text [$block getCoreArea]]"

# Clock trees
# Each functional clock is traced through buffers, inverters, clock gates
# and the clock multiplexers, and scan_clk last, so that it keeps only the
# nets in front of the multiplexers.
proc trace_clock {block port clock} {
  set queue [list [[$block findBTerm $port] getNet]]
  set sinks 0
  while {[llength $queue] > 0} {
    set net [lindex $queue end]
    set queue [lreplace $queue end end]
    if {[info exists ::net_clock([$net getName])]} {
      continue
    }
    set ::net_clock([$net getName]) $clock
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {![regexp {^sg13g2_(buf|inv|mux2|slgcp)_} $master] || $pin eq "S" || $pin eq "GATE" || $pin eq "SCE"} {
        incr sinks
        continue
      }
      if {![info exists ::cell_clock([$inst getName])]} {
        set ::cell_clock([$inst getName]) $clock
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $sinks
}

foreach clock {clk_smp clk_fec pclk scan_clk} {
  if {[$block findBTerm $clock] ne "NULL"} {
    puts $dump "clock $clock [trace_clock $block $clock $clock]"
  }
}

# Cells and macros
# Fillers and antenna diodes are left out. A net line names its cells by
# their position among the inst lines.
set index 0
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {$type eq "CORE_SPACER" || $type eq "CORE_ANTENNACELL"} {
    continue
  }
  set name [$inst getName]
  set clock "-"
  if {[info exists cell_clock($name)]} {
    set clock $cell_clock($name)
  }
  set number($name) $index
  incr index
  puts $dump "inst $name [[$inst getMaster] getName] [expr {$type eq "BLOCK" ? "macro" : "cell"}] $clock [box_text [$inst getBBox]]"
}

# Pins
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    puts $dump "pin [$bterm getName] [box_text [$pin getBBox]]"
    break
  }
}

# Signal nets
# Nets with many loads (resets, scan enable, test_mode) say nothing about
# where a cell belongs, so they are left out.
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [info exists net_clock([$net getName])]} {
    continue
  }
  set members {}
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    if {[info exists number($name)]} {
      lappend members $number($name)
    }
  }
  if {[llength $members] > 1 && [llength $members] <= 40} {
    puts $dump "net $members"
  }
}

# Clock wires
# A net that is not routed yet gets a line from its driver to each load.
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set shape [odb::dbWirePathShape]
foreach {name clock} [array get net_clock] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set start [box_centre [[$driver getInst] getBBox]]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        puts $dump "line $clock $start [box_centre [[$iterm getInst] getBBox]]"
      }
    }
    continue
  }
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set segment [$shape cget -shape]
      if {![$segment isVia]} {
        puts $dump "wire $clock [[$shape cget -layer] getName] [$segment xMin] [$segment yMin] [$segment xMax] [$segment yMax]"
      }
    }
  }
}

close $dump
