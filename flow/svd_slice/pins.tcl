# Slice pins

# Collect the pins of each interface
set block [ord::get_db_block]
set groups [dict create rows {} misc {} results {}]
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  switch -glob -- $name {
    row_* { dict lappend groups rows $name }
    res_* { dict lappend groups results $name }
    default { dict lappend groups misc $name }
  }
}

# Order each group by name and bit
proc bit_order {a b} {
  regexp {^([^\[]*)(?:\[(\d+)\])?$} $a -> name_a bit_a
  regexp {^([^\[]*)(?:\[(\d+)\])?$} $b -> name_b bit_b
  if {$name_a ne $name_b} {
    return [string compare $name_a $name_b]
  }
  return [expr {($bit_a eq "" ? 0 : $bit_a) - ($bit_b eq "" ? 0 : $bit_b)}]
}

# Place the groups on the east edge
# Rows enter at the north end, under the intake in the top's column, and
# results leave at the south end, over the collector. Clock, reset,
# configuration, status and scan sit between them.
set height [expr {[[$block getDieArea] dy] / double([$block getDbUnitsPerMicron])}]
set regions [dict create \
  rows [list [expr {0.70 * $height}] [expr {0.97 * $height}]] \
  misc [list [expr {0.56 * $height}] [expr {0.68 * $height}]] \
  results [list [expr {0.03 * $height}] [expr {0.54 * $height}]]]
dict for {group names} $groups {
  lassign [dict get $regions $group] low high
  set names [lsort -command bit_order $names]
  puts "Pins: [llength $names] $group on the east edge from $low to $high um"
  set_io_pin_constraint -region [format "right:%.2f-%.2f" $low $high] -pin_names $names -group -order
}
place_pins -hor_layers M4 -ver_layers M5
