# Final database, netlist, parasitics and the DEF for streaming

source flow/common.tcl
set backend_build $::env(BACKEND_BUILD)
read_db $backend_build/7_eco.odb
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]

# A net that shares an instance's name is renamed, because Yosys rejects a
# netlist in which a cell and a wire have the same name.
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    puts "Net $name renamed ${name}_net"
  }
}

check_placement
write_db $backend_build/final.odb
write_def $backend_build/final.def
write_verilog -remove_cells $::env(FILL_CELLS) $backend_build/final.v

source flow/parasitics.tcl
extract_kit_parasitics $backend_build/final.spef
write_rc_corners $backend_build/final.spef
