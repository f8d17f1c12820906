# Supply feed points for signoff's [power] section, from the power grid
#
# The chip's TopMetal2 straps are assumed to cross our TopMetal1 straps every
# 150 um, from 75 um up, so each rail is fed at those crossings on each of
# its TopMetal1 straps. The block replaces the end of the sign-off
# configuration from its "[power]" line on.

read_db $::env(PDN_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die_top [expr {[[$block getDieArea] yMax] / double($dbu)}]
set pitch 150.0
set first 75.0

set config $::env(SIGNOFF_CONFIG)
set in [open $config]
set text [read $in]
close $in
set start [string first "\n\[power\]\n" $text]
if {$start < 0} {
  error "$config has no \[power\] section"
}
set out [open $config w]
puts -nonewline $out [string range $text 0 $start]
puts $out "\[power\]"
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set points {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set bottom [expr {[$box yMin] / double($dbu)}]
      set top [expr {[$box yMax] / double($dbu)}]
      for {set y $first} {$y < $die_top} {set y [expr {$y + $pitch}]} {
        if {$y >= $bottom && $y <= $top} {
          set point [format {["TopMetal1", %.2f, %.1f]} $x $y]
          if {$point ni $points} {
            lappend points $point
          }
        }
      }
    }
  }
  if {[llength $points] == 0} {
    error "No TopMetal1 strap of $name in $::env(PDN_DB)"
  }
  puts $out "sources.$name = \[\n  [join $points ",\n  "]\n\]"
  puts "$name: [llength $points] feed points"
}
close $out
