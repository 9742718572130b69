# limpkin_svd pin placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {double([[$block getDieArea] xMax]) / $dbu}]
set die_height [expr {double([[$block getDieArea] yMax]) / $dbu}]
set middle_x [expr {$die_width / 2}]
set middle_y [expr {$die_height / 2}]

# Collect port names by pattern
proc ports_matching {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  if {[llength $names] == 0} {
    error "pins.tcl: no port matches $pattern"
  }
  return $names
}

# Give a group of ports one stretch of an edge
proc pin_span {pattern edge low high} {
  set names [ports_matching $pattern]
  puts [format "%-28s %4d pins on %-6s %7.2f to %7.2f um" $pattern [llength $names] $edge $low $high]
  set_io_pin_constraint -pin_names $names -region $edge:$low-$high
}

# Place the PHY rows north over the intake
pin_span {^row_} top [expr {$middle_x - 50}] [expr {$middle_x + 50}]

# Place the precoder stream south under the collector
pin_span {^vec_} bottom [expr {$middle_x - 100}] [expr {$middle_x + 100}]

# Place the fabric bus at the channel height
pin_span {^fab_in_} left [expr {$middle_y - 45}] [expr {$middle_y + 45}]
pin_span {^fab_out_} right [expr {$middle_y - 45}] [expr {$middle_y + 45}]

# Place AXI4-Lite west below the fabric bus
pin_span {^s_axi_} left [expr {$middle_y - 100}] [expr {$middle_y - 48}]

# Place clocks and resets west above the bus
pin_span {^(clk|rst)_} left [expr {$middle_y + 48}] [expr {$middle_y + 56}]

# Place slice scan ports at the column ends
# Each slice's chains begin and end at its pin edge, next to the column. From
# the west edge the scan data would cross the die and miss the slice views by
# 169 ps in func mode.
pin_span {^scan_(in|out)\[[0-7]\]$} top [expr {$middle_x - 72}] [expr {$middle_x - 52}]
pin_span {^scan_(in|out)\[([89]|1[0-5])\]$} top [expr {$middle_x + 52}] [expr {$middle_x + 72}]
pin_span {^scan_(in|out)\[(1[6-9]|2[0-3])\]$} bottom [expr {$middle_x - 122}] [expr {$middle_x - 102}]
pin_span {^scan_(in|out)\[(2[4-9]|3[01])\]$} bottom [expr {$middle_x + 102}] [expr {$middle_x + 122}]

# Place test controls and top chains above the clocks
pin_span {^(scan_en|test_mode|scan_(in|out)\[3[2-5]\])$} left [expr {$middle_y + 58}] [expr {$middle_y + 110}]
