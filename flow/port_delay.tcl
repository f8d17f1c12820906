# Hold delay at the input ports for scan mode
#
# In scan mode every input is timed on scan_clk with 0 ns minimum delay,
# and scan_clk reaches the registers through a tree of about 2.7 ns at the
# slow corner, so every path from an input needs that much delay. Hold
# repair spreads it over the logic behind the port, one buffer per side
# path, and delays stack where the paths join: one run put 14 delay cells
# on a path from pwdata and missed functional setup by 0.9 ns. A chain of
# delay cells right behind the port serves every path from it at once.
#
# The chain's length is bounded by the functional setup slack of the paths
# from the port, which is measured first, in functional mode.

# Chains use the long delay cell and end with short ones, so that the last
# fraction of a long cell does not eat the functional slack.
set ::port_delay_long sg13g2_dlygate4sd3_1
set ::port_delay_short sg13g2_dlygate4sd1_1

# Input ports that carry data in at least one mode: not the clocks, and not
# test_mode, which is constant in each mode.
proc port_delay_ports {} {
  set ports {}
  foreach port [get_ports -quiet *] {
    set name [get_full_name $port]
    if {[get_property $port direction] ne "input"} {
      continue
    }
    if {$name in {clk_smp clk_fec pclk scan_clk test_mode}} {
      continue
    }
    lappend ports $name
  }
  return $ports
}

# Worst slack of the paths from a port at a corner, or "" with none
proc port_worst_slack {port min_max corner} {
  set paths [find_timing_paths -from [get_ports $port] -path_delay $min_max -corner $corner \
    -group_path_count 1 -sort_by_slack]
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Functional setup slack at the slow corner of every port, in the mode
# that is loaded when this is called
proc port_setup_headroom {} {
  set headroom {}
  foreach port [port_delay_ports] {
    set slack [port_worst_slack $port max slow]
    if {$slack eq "" || $slack > 1e9} {
      set slack 1e9
    }
    dict set headroom $port $slack
  }
  return $headroom
}

# Delay of one chain cell of a master at a corner, from the chains already
# built. The pins' arrival properties give the worst over all corners (the
# slow one), so the delay is read from a path through the cell at the
# corner itself: with the properties, the fast corner's delay of
# sg13g2_dlygate4sd3_1 read 0.61 ns where its arc has 0.26 ns, and chains
# were sized for about 2.4 times the fast-corner hold they gave.
proc port_delay_measured {master corner} {
  set sum 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match port_delay_* [$inst getName]] || [[$inst getMaster] getName] ne $master} {
      continue
    }
    set delay [port_delay_cell_delay [$inst getName] $corner]
    if {$delay eq ""} {
      continue
    }
    set sum [expr {$sum + $delay}]
    incr count
    if {$count >= 20} {
      break
    }
  }
  if {$count == 0} {
    return ""
  }
  return [expr {$sum / $count}]
}

# Delay from A to X of one cell on the worst path through it at a corner,
# or "" with no such path
proc port_delay_cell_delay {name corner} {
  set path [lindex [find_timing_paths -through [get_pins $name/X] -path_delay max -corner $corner] 0]
  if {$path eq ""} {
    return ""
  }
  set input ""
  set output ""
  foreach point [get_property $path points] {
    set pin [get_full_name [get_property $point pin]]
    if {$pin eq "$name/A"} {
      set input [get_property $point arrival]
    } elseif {$pin eq "$name/X"} {
      set output [get_property $point arrival]
    }
  }
  if {$input eq "" || $output eq ""} {
    return ""
  }
  return [expr {$output - $input}]
}

# One more delay cell right behind the port: the port's net keeps only the
# new cell, whose output takes every load the port had.
proc port_delay_add {port master} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set index 0
  set safe [regsub -all {[^A-Za-z0-9_]} $port _]
  while {[$block findInst port_delay_${safe}_$index] ne "NULL"} {
    incr index
  }
  set name port_delay_${safe}_$index
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $output
    $inst setDoNotTouch $held
  }
  [$cell findITerm A] connect $net
  [$cell findITerm X] connect $output
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax] - 10000, [$box xMin]))}]
  set y [expr {max([$core yMin], min([$core yMax] - 10000, [$box yMin]))}]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  return $cell
}

# Chains for the mode that is loaded (scan): each port gets enough delay to
# meet hold at both corners, within its functional headroom less a margin.
# Delay cells are slower against the tree at the fast corner, so the fast
# corner's need is turned into slow-corner delay by the cells' own ratio.
# After each pass the cells are legalised and the parasitics brought up to
# date by the command "refresh": placement estimates by default; the ECO
# reads its extraction over them, so that every pass measures as the first
# one did. Each port is brought to a hold slack of hold_margin at both
# corners. Where the functional headroom allows a whole cell more, the
# chain covers its need in full; where it does not, the last short cell is
# left out when less than a quarter of it is needed. Returns the number of
# cells added.
proc port_delay_build {headroom margin {refresh {estimate_parasitics -placement}} {hold_margin 0.0}} {
  set delay [dict create \
    $::port_delay_long [dict create slow 0.60 fast 0.25] \
    $::port_delay_short [dict create slow 0.22 fast 0.092]]
  set added 0
  for {set pass 0} {$pass < 3} {incr pass} {
    foreach master [dict keys $delay] {
      foreach corner {slow fast} {
        set measured [port_delay_measured $master $corner]
        if {$measured ne ""} {
          dict set delay $master $corner $measured
        }
      }
    }
    set long_slow [dict get $delay $::port_delay_long slow]
    set short_slow [dict get $delay $::port_delay_short slow]
    set ratio [expr {[dict get $delay $::port_delay_long fast] / $long_slow}]
    set added_this_pass 0
    foreach port [port_delay_ports] {
      set need 0.0
      set slow_slack [port_worst_slack $port min slow]
      set fast_slack [port_worst_slack $port min fast]
      if {$slow_slack ne "" && $slow_slack < $hold_margin} {
        set need [expr {max($need, $hold_margin - $slow_slack)}]
      }
      if {$fast_slack ne "" && $fast_slack < $hold_margin} {
        set need [expr {max($need, ($hold_margin - $fast_slack) / $ratio)}]
      }
      if {$need == 0.0} {
        continue
      }
      set room [expr {[dict get $headroom $port] - $margin}]
      set budget [expr {min($need, $room)}]
      set long_count [expr {max(0, int(floor($budget / $long_slow)))}]
      set rest [expr {$budget - $long_count * $long_slow}]
      if {$need + $short_slow <= $room} {
        set short_count [expr {max(0, int(ceil($rest / $short_slow)))}]
      } else {
        set short_count [expr {max(0, int(ceil($rest / $short_slow - 0.25)))}]
      }
      if {$need > $room} {
        puts [format "Port %s: hold needs %.2f ns at the slow corner, functional setup leaves %.2f ns" \
          $port $need $room]
      }
      for {set index 0} {$index < $long_count} {incr index} {
        port_delay_add $port $::port_delay_long
      }
      for {set index 0} {$index < $short_count} {incr index} {
        port_delay_add $port $::port_delay_short
      }
      set used [expr {$long_count * $long_slow + $short_count * $short_slow}]
      dict set headroom $port [expr {[dict get $headroom $port] - $used}]
      incr added_this_pass [expr {$long_count + $short_count}]
    }
    puts "Port delay pass $pass: $added_this_pass cells"
    incr added $added_this_pass
    if {$added_this_pass == 0} {
      break
    }
    global_connect
    detailed_placement
    uplevel #0 $refresh
  }
  if {$added_this_pass > 0} {
    puts "Port delay: the last pass still added $added_this_pass cells"
  }
  return $added
}

proc port_headroom_write {headroom file} {
  set out [open $file w]
  dict for {port slack} $headroom {
    puts $out "$port $slack"
  }
  close $out
}

proc port_headroom_read {file} {
  set headroom {}
  set in [open $file]
  foreach line [split [string trim [read $in]] \n] {
    if {[llength $line] != 2 || ![string is double [lindex $line 1]]} {
      error "Unparsed line in $file: $line"
    }
    dict set headroom [lindex $line 0] [lindex $line 1]
  }
  close $in
  return $headroom
}
