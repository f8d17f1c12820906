# Utilization and outline at the floorplan, after placement and at the end

set target_aspect $::env(OUTLINE_ASPECT)
set aspect_tolerance 0.05
set target_utilization 54.0
set utilization_tolerance 2.0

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

proc finish {} {
  if {$::items == 0} {
    puts "utilization: FAIL, no items measured"
    exit 1
  }
  if {$::failures > 0} {
    puts "utilization: $::failures of $::items items failed"
    exit 1
  }
  puts "utilization: all $::items items passed"
  exit 0
}

# Areas of one database
# Fillers and decaps (LEF class CORE SPACER) and tap cells (CORE WELLTAP,
# which this kit does not have) are left out of the cell area. Antenna
# diodes, tie cells and every buffer count.
proc measure {stage path} {
  if {![file exists $path]} {
    item 0 $stage/database "$path missing" "must exist"
    finish
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  set micron [expr {double([$block getDbUnitsPerMicron])}]
  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  set excluded 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $micron / $micron}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      incr excluded
    } else {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set result [dict create \
    cells $cells excluded $excluded cell_area $cell_area macro_area $macro_area \
    die_width [expr {[$die dx] / $micron}] die_height [expr {[$die dy] / $micron}] \
    core_width [expr {[$core dx] / $micron}] core_height [expr {[$core dy] / $micron}]]
  odb::dbDatabase_destroy $db
  return $result
}

foreach {stage path} [list starting $::env(FLOORPLAN_DB) placed $::env(PLACED_DB) final $::env(FINAL_DB)] {
  set area [measure $stage $path]
  dict with area {}
  if {$cells == 0} {
    item 0 $stage/cells "no standard cells in $path" "at least one"
    continue
  }
  set core_area [expr {$core_width * $core_height}]

  # Outline
  foreach outline {die core} {
    set width [set ${outline}_width]
    set height [set ${outline}_height]
    set aspect [expr {$width / $height}]
    item [expr {abs($aspect - $target_aspect) <= $aspect_tolerance}] $stage/${outline}_aspect \
      [format "%.2f x %.2f um, %.3f:1" $width $height $aspect] \
      [format "%.2f:1 within %.2f" $target_aspect $aspect_tolerance]
  }

  # Utilization
  # The floorplan sizes the core so that the synthesized cells and the
  # macros fill 54% of it, and that starting figure is judged. Placement and
  # the tree add buffers, so the later figures are reported without a limit,
  # as are the cells over the core area that the macros leave free.
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  set free_utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
  set figure [format "%.1f%%, %d cells of %.0f um2 and macros of %.0f um2 in %.0f um2" \
    $utilization $cells $cell_area $macro_area $core_area]
  if {$stage eq "starting"} {
    item [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
      $stage/utilization $figure [format "%.0f%% within %.0f points" $target_utilization $utilization_tolerance]
  } else {
    item 1 $stage/utilization $figure "no limit"
  }
  item 1 $stage/free_utilization [format "%.1f%% of the core less macros" $free_utilization] "no limit"
}

finish
