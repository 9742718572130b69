# limpkin_svd macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set margin 5.0

# Snap a location to the site grid
proc on_grid {value step} {
  return [expr {round($value / $step) * $step}]
}

# Find the macros by master
set slices [dict create]
set intake_rams [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "svd_slice" && [regexp {u_slice(\d)$} $name -> index]} {
    dict set slices $index $inst
  } elseif {$master eq "fakeram_256x128" && [regexp {intake_ram(\d)} $name -> index]} {
    dict set intake_rams $index $inst
  }
}
if {[dict size $slices] != 4 || [dict size $intake_rams] != 2} {
  error "macros.tcl: found [dict size $slices] slices and [dict size $intake_rams] intake SRAMs, expected 4 and 2"
}

set slice_master [[dict get $slices 0] getMaster]
set slice_width [expr {double([$slice_master getWidth]) / $dbu}]
set slice_height [expr {double([$slice_master getHeight]) / $dbu}]
set ram_master [[dict get $intake_rams 0] getMaster]
set ram_width [expr {double([$ram_master getWidth]) / $dbu}]
set ram_height [expr {double([$ram_master getHeight]) / $dbu}]

# Place the slices around the centre column
# The east pair is mirrored (MY), so every pin edge faces the column.
# Locations snap to a 0.432 x 2.16 um grid, the common multiple of the site
# and the M4 and M5 track pitches, and -exact stops place_macro moving them.
set west_x [on_grid $margin 0.432]
set east_x [on_grid [expr {$die_width - $margin - $slice_width}] 0.432]
set south_y [on_grid $margin 2.16]
set north_y [on_grid [expr {$die_height - $margin - $slice_height}] 2.16]
set placements [dict create \
  0 [list $west_x $north_y R0] \
  1 [list $east_x $north_y MY] \
  2 [list $west_x $south_y R0] \
  3 [list $east_x $south_y MY]]
dict for {index spot} $placements {
  lassign $spot x y orientation
  set name [[dict get $slices $index] getName]
  puts "place $name at ($x, $y) $orientation"
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
}

# Place the intake SRAMs under the PHY pins
# They stand flush with the column edges, their pin edges facing each other
# across a shared channel.
set column_west [expr {$west_x + $slice_width + $margin}]
set column_east [expr {$east_x - $margin}]
set ram_y [on_grid [expr {$die_height - $margin - $ram_height}] 0.27]
set ram0_x [on_grid $column_west 0.054]
set ram1_x [on_grid [expr {$column_east - $ram_width}] 0.054]
set channel [expr {$ram1_x - $ram0_x - $ram_width}]
puts [format "centre column %.2f to %.2f um, intake SRAM channel %.2f um" $column_west $column_east $channel]
place_macro -macro_name [[dict get $intake_rams 0] getName] -location [list $ram0_x $ram_y] -orientation MY
place_macro -macro_name [[dict get $intake_rams 1] getName] -location [list $ram1_x $ram_y] -orientation R0

# Report where the slices landed
set north_bottom [expr {double([lindex [[$block findInst [[dict get $slices 0] getName]] getLocation] 1]) / $dbu}]
set south_bottom [expr {double([lindex [[$block findInst [[dict get $slices 2] getName]] getLocation] 1]) / $dbu}]
set channel_height [expr {$north_bottom - $south_bottom - $slice_height}]
puts [format "horizontal channel %.2f um, die %.2f x %.2f um" $channel_height $die_width $die_height]
if {$channel_height < 8.0 || $channel_height > 12.0} {
  error "macros.tcl: the horizontal channel is $channel_height um, outside 8 to 12 um"
}
