# RC corner copies of the final SPEF, as the sign-off corners take them

source flow/parasitics.tcl

set spef $::env(HANDOFF_SPEF)
file copy -force $::env(FINAL_SPEF) $spef
write_rc_corners $spef
foreach corner [dict keys $::rc_corner_scale] {
  puts "spef_corners: [rc_corner_spef $spef $corner], capacitance x[dict get $::rc_corner_scale $corner]"
}
