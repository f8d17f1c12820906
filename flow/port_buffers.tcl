# Port buffers
#
# Sign-off asks for a buffer or pad at every digital port (electrical,
# port_buffers); run signoff-w6-eco3 found 79 ports without one, since
# placement inserted none. Each signal port gets a buffer of its own here,
# placed at the port: an input's loads move behind it, and an output is
# driven by it alone. buffer_ports would skip the inputs that case analysis
# holds (test_mode, scan_in) and cannot pass the dont_touch clock
# multiplexers, so this is done by odb, as for the clock buffers. Clock ports
# get their buffers in the clock stage, and outputs that a tie cell holds do
# not switch and keep it.

proc port_buffer_place {block cell bterm} {
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax] - 10000, [$box xMin]))}]
  set y [expr {max([$core yMin], min([$core yMax] - 10000, [$box yMin]))}]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
}

proc port_buffer_is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc port_buffers_insert {master clocks} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set added 0
  foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    set type [$bterm getIoType]
    set net [$bterm getNet]
    if {$type ni {INPUT OUTPUT} || $net eq "NULL" || [$net isSpecial] || $port in $clocks} {
      continue
    }
    set iterms [$net getITerms]
    if {$type eq "OUTPUT"} {
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && [llength $iterms] == 1 && [port_buffer_is_buffer [$driver getInst]]} {
        continue
      }
      if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
        continue
      }
    } elseif {[llength $iterms] == 1 && [port_buffer_is_buffer [[lindex $iterms 0] getInst]]} {
      continue
    }
    set safe [regsub -all {[^A-Za-z0-9_]} $port _]
    set cell [odb::dbInst_create $block [$db findMaster $master] port_buffer_$safe]
    set inner [odb::dbNet_create $block port_buffer_${safe}_net]
    # The port keeps its net; the logic moves to the inner net.
    foreach iterm $iterms {
      set inst [$iterm getInst]
      set held [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $iterm disconnect
      $iterm connect $inner
      $inst setDoNotTouch $held
    }
    if {$type eq "INPUT"} {
      [$cell findITerm A] connect $net
      [$cell findITerm X] connect $inner
    } else {
      [$cell findITerm A] connect $inner
      [$cell findITerm X] connect $net
    }
    port_buffer_place $block $cell $bterm
    incr added
  }
  puts "Port buffers: $added inserted"
  return $added
}
