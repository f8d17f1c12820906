# Copy of the database with one scan flop's SCD pin open

read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set names {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
    lappend names [$inst getName]
  }
}
set flop [$block findInst [lindex [lsort $names] [expr {[llength $names] / 2}]]]
set scd [$flop findITerm SCD]
puts "open_scd: [$flop getName] SCD disconnected from [[$scd getNet] getName]"
$scd disconnect
write_db $::env(BAD_DB)
