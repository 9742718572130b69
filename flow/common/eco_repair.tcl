# ECO helpers for a routed database

# Print progress figures
proc eco_figures {label} {
  puts "eco: $label: [sta::max_slew_violation_count] pins over the slew limit,\
    [sta::max_capacitance_violation_count] over the capacitance limit,\
    [sta::endpoint_violation_count max] setup and [sta::endpoint_violation_count min] hold endpoints failing"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
}

# Compare size and pin shapes
proc same_layout {master other} {
  if {[$master getWidth] != [$other getWidth] || [$master getHeight] != [$other getHeight]} {
    return 0
  }
  foreach mterm [$master getMTerms] {
    set twin [$other findMTerm [$mterm getName]]
    if {$twin eq "NULL"} {
      return 0
    }
    set box [$mterm getBBox]
    set twin_box [$twin getBBox]
    foreach side {xMin yMin xMax yMax} {
      if {[$box $side] != [$twin_box $side]} {
        return 0
      }
    }
  }
  return 1
}

# Key an instance by master, place and pin nets
# The nets are part of the key because a pin swap changes only them.
proc eco_key {inst} {
  set key [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend key [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return $key
}

# Open an ECO round
# A round runs eco_open, the edits, eco_place and eco_route. Unchanged cells
# keep their place and their wires.
proc eco_open {{port_buffer_um 0}} {
  set ::eco_masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set ::eco_masters [$inst getName] [eco_key $inst]
  }
  remove_fillers
  if {$port_buffer_um > 0} {
    eco_port_buffers $port_buffer_um
  }
}

# List the new and changed instances
proc eco_changed {} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $::eco_masters $name] \
          || [dict get $::eco_masters $name] ne [eco_key $inst]} {
      lappend changed $inst
    }
  }
  return $changed
}

# Legalize the changed cells, locking the rest
proc eco_place {changed} {
  set keep [dict create]
  foreach inst $changed {
    dict set keep [$inst getName] 1
  }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $keep [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Move output-port buffers toward their ports
# A buffer more than max_um from its port moves to about 10 um from it, on
# the line between them. The long wire is then on the buffer input, in a net
# that repair_design can buffer, which a port net is not.
proc eco_port_buffers {max_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set moved 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![[$driver getMaster] isCore] \
          || [$driver getPlacementStatus] ni {PLACED LOCKED}} {
      continue
    }
    lassign [$bterm getFirstPinLocation] found px py
    if {!$found} {
      continue
    }
    lassign [$driver getLocation] x y
    set dx [expr {$px - $x}]
    set dy [expr {$py - $y}]
    set distance [expr {hypot($dx, $dy) / $dbu}]
    if {$distance <= $max_um} {
      continue
    }
    set f [expr {($distance - 10.0) / $distance}]
    set nx [expr {int($x + $f * $dx)}]
    set ny [expr {int($y + $f * $dy)}]
    set nx [expr {max([$core xMin], min($nx, [$core xMax] - [[$driver getMaster] getWidth]))}]
    set ny [expr {max([$core yMin], min($ny, [$core yMax] - [[$driver getMaster] getHeight]))}]
    $driver setPlacementStatus PLACED
    $driver setLocation $nx $ny
    # Drop the wires that miss the moved pins
    foreach iterm [$driver getITerms] {
      set pin_net [$iterm getNet]
      if {$pin_net ne "NULL" && [$pin_net getSigType] ni {POWER GROUND} \
            && [$pin_net getWire] ne "NULL"} {
        odb::dbWire_destroy [$pin_net getWire]
      }
    }
    incr moved
  }
  puts "eco: $moved output-port buffers moved toward their ports"
  return $moved
}

# Release the nets of the changed cells
# Their wires are taken off, so that the global route routes them from the
# new pins. Returns the nets.
proc eco_release {insts} {
  set nets [dict create]
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      dict set nets [$net getName] $net
    }
  }
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  return $nets
}

# Route the changed cells' nets again
# The global route is a whole one, because the incremental route loses moved
# and resized pins (GRT-0703, runs/top_8.rst). The detailed router keeps every
# remaining wire and routes the released nets. Fillers and supplies follow.
proc eco_route {changed drc_report} {
  set nets [eco_release $changed]
  if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
    source $::env(FASTROUTE_TCL)
  }
  if {[env_var_exists_and_non_empty GRT_LAYERS_TCL]} {
    source $::env(GRT_LAYERS_TCL)
  }
  if {[env_var_exists_and_non_empty PRE_GLOBAL_ROUTE_TCL]} {
    source $::env(PRE_GLOBAL_ROUTE_TCL)
  }
  global_route {*}$::env(GLOBAL_ROUTE_ARGS)
  detailed_route -output_drc $drc_report -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  puts "eco: [llength $changed] cells new or resized, [dict size $nets] nets routed again"
  return [dict size $nets]
}
