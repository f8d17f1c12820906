# Extraction of a routed database with the kit's cut resistances
#
# The platform's setRC.tcl, which the stages source for their estimates, sets
# 2 ohm on every via layer, and that value stays in the database. The kit's
# technology LEF gives each cut layer its own resistance (20 ohm on Via1 to
# Via4), and the sign-off extraction uses those. Run signoff-w6-eco3 showed
# the gap: on its final database the functional setup slack at the slow
# corner was -0.120 ns with 2 ohm vias and -0.406 ns with the kit's, and 14
# slew misses against 32. Each extraction here therefore sets the cut layers'
# resistances from the technology LEF first.

proc cut_resistances {lef} {
  set file [open $lef]
  set values {}
  set layer ""
  set cut 0
  while {[gets $file line] >= 0} {
    if {[regexp {^LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
      set cut 0
    } elseif {$layer ne "" && [regexp {^END\s+(\S+)} $line -> name] && $name eq $layer} {
      set layer ""
    } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$layer ne "" && $cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      dict set values $layer $ohms
    }
  }
  close $file
  if {[dict size $values] == 0} {
    error "no cut layer with a resistance in $lef"
  }
  return $values
}

proc extract_kit_parasitics {spef} {
  set tech [ord::get_db_tech]
  dict for {name ohms} [cut_resistances $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef] {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
      error "cut layer $name of $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef is not in the database"
    }
    $layer setResistance $ohms
    puts [format "Extraction: %s %.1f ohm a cut" $name $ohms]
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
}

# Corner copies of an extracted SPEF: sign-off times the slow corner with
# maximum RC and the fast one with minimum RC, each 12% of capacitance from
# nominal (the C_UNIT of its SPEF at each corner, run signoff-w6-eco3). The
# copies differ from the nominal file only in that unit.
set ::rc_corner_scale [dict create max 1.12 min 0.88]

proc rc_corner_spef {spef corner} {
  return [file rootname $spef]_$corner.spef
}

proc write_rc_corners {spef} {
  dict for {corner scale} $::rc_corner_scale {
    set in [open $spef]
    set out [open [rc_corner_spef $spef $corner] w]
    set done 0
    while {[gets $in line] >= 0} {
      if {!$done && [regexp {^\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)} $line -> unit name]} {
        set line [format "*C_UNIT %g %s" [expr {$unit * $scale}] $name]
        set done 1
      }
      puts $out $line
    }
    close $in
    close $out
    if {!$done} {
      error "$spef has no *C_UNIT line"
    }
  }
}

# The ECO's parasitics: maximum RC at the slow corner, minimum at the fast one
proc read_rc_corners {spef} {
  read_spef -corner slow [rc_corner_spef $spef max]
  read_spef -corner fast [rc_corner_spef $spef min]
}
