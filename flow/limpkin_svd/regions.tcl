# limpkin_svd placement regions

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set middle_y [expr {double([$die yMax]) / 2.0 / $dbu}]

# Fence a group of cells into a box, by cell name
proc fence {name pattern box} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set members {}
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      lappend members $inst
    }
  }
  if {[llength $members] == 0} {
    error "regions.tcl: no cell matches $pattern"
  }
  lassign $box x0 y0 x1 y1
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "%-12s %4d cells in (%.1f %.1f) (%.1f %.1f)" $name [llength $members] $x0 $y0 $x1 $y1]
}

# Fabric stages in the horizontal channel
# Each stage sits at a third of the die width, so the three segments of the
# bus are about equal.
set half_length 30.0
set low [expr {$middle_y - 5.0}]
set high [expr {$middle_y + 5.0}]
set west_x [expr {$die_width / 3.0}]
set east_x [expr {2.0 * $die_width / 3.0}]
fence fab_west {^u_fab_pipe[./]west_} [list [expr {$west_x - $half_length}] $low [expr {$west_x + $half_length}] $high]
fence fab_east {^u_fab_pipe[./]out_} [list [expr {$east_x - $half_length}] $low [expr {$east_x + $half_length}] $high]

# Register file on the column's west side
# Left free, regs follows its AXI4-Lite pins to the die's west edge. Its
# counters and configuration talk to the column and the slices, so it is held
# beside the column at the channel's height.
set column_west [expr {($die_width - 44.0) / 2.0}]
fence regs {^u_regs[./]} [list [expr {$column_west - 5.0}] [expr {$middle_y - 20.0}] [expr {$column_west + 12.0}] [expr {$middle_y + 20.0}]]
