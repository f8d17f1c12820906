# Area of the hold cells as a share of the standard-cell area

set limit $::env(HOLD_SHARE_LIMIT)
set path $::env(FINAL_DB)

set failures 0
set items 0
proc item {ok name figure limit} {
  incr ::items
  if {$ok} {
    puts "PASS $name: $figure ($limit)"
  } else {
    puts "FAIL $name: $figure ($limit)"
    incr ::failures
  }
}

if {![file exists $path]} {
  puts "FAIL database: $path missing (must exist)"
  puts "hold_share: FAIL, no database"
  exit 1
}
read_db $path
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# Cell areas
# Fillers and decaps (CORE SPACER), tap cells (CORE WELLTAP, none in this
# kit) and antenna diodes (CORE ANTENNACELL) are left out of the total.
# Hold repair names its cells hold1, hold2 and so on, and the clock stage
# names the delay chains behind the input ports port_delay_*.
set total 0.0
set area [dict create hold 0.0 port_delay 0.0]
set count [dict create hold 0 port_delay 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
    continue
  }
  set cell_area [expr {[$master getWidth] * [$master getHeight] / $micron / $micron}]
  set total [expr {$total + $cell_area}]
  foreach {kind pattern} {hold {^hold[0-9]+$} port_delay {^port_delay_}} {
    if {[regexp $pattern [$inst getName]]} {
      dict set area $kind [expr {[dict get $area $kind] + $cell_area}]
      dict incr count $kind
    }
  }
}
if {$total == 0.0} {
  puts "FAIL cells: no standard cells in $path (at least one)"
  puts "hold_share: FAIL, no cells"
  exit 1
}

# Share by mode and corner
# The same cells stand in the layout at every corner, so a mode's share is
# one figure printed for each corner. Functional mode counts every hold
# repair cell, from the clock stage and both ECO passes, because the mode
# that asked for a cell cannot be told from its name. Scan mode counts them
# and the port delay chains, which are there for scan-mode hold.
dict set kinds func {hold}
dict set kinds scan {hold port_delay}
foreach mode {func scan} {
  set mode_area 0.0
  set mode_count 0
  foreach kind [dict get $kinds $mode] {
    set mode_area [expr {$mode_area + [dict get $area $kind]}]
    incr mode_count [dict get $count $kind]
  }
  set share [expr {100.0 * $mode_area / $total}]
  foreach corner {slow typ fast} {
    item [expr {$share < $limit}] $mode/$corner \
      [format "%.2f%%, %d cells of %.0f um2 in %.0f um2" $share $mode_count $mode_area $total] \
      "under $limit%"
  }
}

if {$failures > 0} {
  puts "hold_share: $failures of $items items failed"
  exit 1
}
puts "hold_share: all $items items passed"
