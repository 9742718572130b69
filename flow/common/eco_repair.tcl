# ECO helpers for a routed database
#
# A round on a routed block: eco_open (optionally moving output-port buffers
# to their ports), the edits (insert_buffer, repair_design, repair_timing),
# eco_place to legalize only the new, moved and resized cells, and eco_route
# to route again each net on their pins, then place fillers and connect the
# supplies. Unchanged cells keep their place and their wires.

# Progress figures: design rule misses, failing endpoints and slack
proc eco_figures {label} {
  puts "eco: $label: [sta::max_slew_violation_count] pins over the slew limit,\
    [sta::max_capacitance_violation_count] over the capacitance limit,\
    [sta::endpoint_violation_count max] setup and [sta::endpoint_violation_count min] hold endpoints failing"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
}

# Same size and pin shapes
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

# Master, place and pin nets of every instance before the edits (a pin swap
# changes only the nets)
proc eco_key {inst} {
  set key [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend key [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return $key
}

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

# Instances that are new, or have another master, place or pin net than
# before the edits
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

# Legalize the changed cells; all others are locked where they stand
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

# Output-port buffers far from their ports
# Each output port's buffer that stands more than max_um from its port moves
# to within about 10 um of it, on the line between them. The wire behind it is
# then the design's own, which repair_design can buffer; a port's wire is not.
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
    # The old wires no longer reach the moved pins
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

# Take the wires off every signal net on the cells' pins, so that the
# incremental global route routes them from their new pins. Returns the nets.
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

# Route again every signal net on a changed cell's pins
# The global route is a whole one, for guides: the incremental route lost its
# way on moved and resized pins (GRT-0703 on top run 8's ECO). The detailed
# router keeps every wire that is left and routes the released nets.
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
