# Slice macro row

# Find the five SRAMs by role
set block [ord::get_db_block]
set rams [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  set name [$inst getName]
  if {![regexp {(factor_ram[01]|vector_ram[012])} $name -> role]} {
    error "macros.tcl: SRAM $name has no known role"
  }
  dict set rams $role $inst
}
if {[dict size $rams] != 5} {
  error "macros.tcl: found [dict size $rams] of the five SRAMs"
}

# Place the SRAMs along the north core edge
# Pins are on the west edge of an unmirrored SRAM, so each MY/R0 pair faces one
# shared channel, and factor_ram1 faces the engine. The back-to-back pairs
# abut, because no pin lies between them.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set ram_width 16.72
set ram_height 84.0
set channel 22.032
# Snap the row down to the M4 track pitch, which puts the SRAM pins on track.
# place_macro would otherwise snap it up, past the core's top edge.
set pitch 0.048
set top [expr {floor(([$core yMax] / double($dbu) - $ram_height) / $pitch) * $pitch}]
set x [expr {[$core xMin] / double($dbu)}]
foreach {role orientation gap} {
  vector_ram0 MY 1
  vector_ram1 R0 0
  vector_ram2 MY 1
  factor_ram0 R0 0
  factor_ram1 MY 0
} {
  set inst [dict get $rams $role]
  place_macro -macro_name [$inst getName] -location [list $x $top] -orientation $orientation
  $inst setPlacementStatus FIRM
  puts [format "Macros: %s %s at %.3f %.3f" $role $orientation $x $top]
  set x [expr {$x + $ram_width + $gap * $channel}]
}

# Keep the engine out of the shared channels
# Global placement would fill the channels with engine logic, whose wires then
# cross the SRAMs. A soft blockage keeps global placement out and still lets
# legalization and repair use the channels. A partial blockage of 25% made
# detailed placement fail on 1,327 cells (DPL-0036, runs/slice_2.rst).
set rams_by_x [lsort -real -index 1 [lmap inst [dict values $rams] {
  list $inst [expr {[[$inst getBBox] xMin] / double($dbu)}]
}]]
foreach {left right} {0 1 2 3} {
  set west [[lindex $rams_by_x $left 0] getBBox]
  set east [[lindex $rams_by_x $right 0] getBBox]
  set box [list [expr {[$west xMax] / double($dbu)}] [expr {[$west yMin] / double($dbu)}] \
    [expr {[$east xMin] / double($dbu)}] [expr {[$west yMax] / double($dbu)}]]
  create_blockage -region $box -soft
  puts "Macros: soft blockage over the channel at $box"
}

# Keep the engine off factor_ram1's pin edge
# PIN_EDGE_KEEPOUT (um, unset or 0 for none) puts a soft blockage along the
# edge where the 267 SRAM wires leave. It is off, because it moved the repair
# buffers into the engine and raised the global-route overflow by 37%
# (runs/slice_congestion.rst).
if {[env_var_exists_and_non_empty PIN_EDGE_KEEPOUT] && $::env(PIN_EDGE_KEEPOUT) > 0} {
  set edge [[dict get $rams factor_ram1] getBBox]
  set box [list [expr {[$edge xMax] / double($dbu)}] [expr {[$edge yMin] / double($dbu)}] \
    [expr {[$edge xMax] / double($dbu) + $::env(PIN_EDGE_KEEPOUT)}] [expr {[$edge yMax] / double($dbu)}]]
  create_blockage -region $box -soft
  puts "Macros: soft blockage along factor_ram1's pin edge at $box"
}
