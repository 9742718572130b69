# Slice outline

# Size the core from the first synthesis
# The area is fixed in config.mk, so later netlists do not move the outline.
set cell_area $::env(FIRST_SYNTH_CELL_AREA)
set macro_area [expr {5 * 16.72 * 84.0}]
set core_area [expr {($cell_area + $macro_area) / $::env(CORE_START_UTILIZATION)}]
set height [expr {sqrt($core_area / $::env(CORE_ASPECT))}]

# Keep 45 um of band under the 84 um macros
set height [expr {max($height, 84.0 + 45.0)}]
set width [expr {$::env(CORE_ASPECT) * $height}]

# Snap to rows and sites
set row 0.27
set site 0.054
set height [expr {ceil($height / $row) * $row}]
set width [expr {ceil($width / $site) * $site}]

# Leave four rows between die and core
set margin [expr {4 * $row}]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $width}] [expr {$margin + $height}]]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 \
  [expr {2 * $margin + $width}] [expr {2 * $margin + $height}]]
puts "Slice core $width x $height um from $cell_area um2 of cells"

# Compare with the netlist in hand
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set netlist_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set netlist_area [expr {$netlist_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  }
}
puts [format "Netlist cell area %.0f um2, %.1f%% of the outline's sizing figure" \
  $netlist_area [expr {100.0 * $netlist_area / $cell_area}]]
