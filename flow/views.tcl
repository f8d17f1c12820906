# Hand-off views of one corner

set backend_build $::env(BACKEND_BUILD)
set views $::env(VIEWS)
set corner $::env(VIEW_CORNER)
set libs [dict get [list slow $::env(SLOW_LIBS) typ $::env(TYP_LIBS) fast $::env(FAST_LIBS)] $corner]

foreach lib $libs {
  read_liberty $lib
}
read_db $backend_build/final.odb
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

# Maximum RC at the slow corner and minimum at the fast one, as sign-off
# times them
source flow/parasitics.tcl
set spef $backend_build/final.spef
set corner_spef [dict create slow [rc_corner_spef $spef max] typ $spef fast [rc_corner_spef $spef min]]
read_spef [dict get $corner_spef $corner]

# The model must not carry our own input drivers into every arc, so the
# ports are given ideal drive here.
set_drive 0 [all_inputs]
set lib $views/icecap_crx_$corner.lib
write_timing_model -library_name icecap_crx_$corner -cell_name icecap_crx $lib

# write_timing_model leaves the cell's area without its semicolon.
set channel [open $lib]
set text [read $channel]
close $channel
if {[regsub -line {^(\s*area : [0-9.]+)\s*$} $text {\1 ;} text] != 1} {
  error "$lib: no single area line to end"
}
set channel [open $lib w]
puts -nonewline $channel $text
close $channel

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/icecap_crx.lef
  file copy -force $backend_build/final.spef $views/icecap_crx.spef
}
