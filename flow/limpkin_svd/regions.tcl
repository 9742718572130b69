# limpkin_svd placement regions

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set middle_y [expr {double([$die yMax]) / 2.0 / $dbu}]

# Fence cells matching a name pattern into a box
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

# Fence the fabric stages in the channel
# Each stage is centred at a third of the die width to split the bus into
# three segments of about equal length.
set half_length 30.0
set low [expr {$middle_y - 5.0}]
set high [expr {$middle_y + 5.0}]
set west_x [expr {$die_width / 3.0}]
set east_x [expr {2.0 * $die_width / 3.0}]
fence fab_west {^u_fab_pipe[./]west_} [list [expr {$west_x - $half_length}] $low [expr {$west_x + $half_length}] $high]
fence fab_east {^u_fab_pipe[./]out_} [list [expr {$east_x - $half_length}] $low [expr {$east_x + $half_length}] $high]

# Fence the register file beside the column
# Left free, regs follows its AXI4-Lite pins to the west edge of the die,
# while its counters and configuration talk to the column and the slices.
set column_west [expr {($die_width - 44.0) / 2.0}]
fence regs {^u_regs[./]} [list [expr {$column_west - 5.0}] [expr {$middle_y - 20.0}] [expr {$column_west + 12.0}] [expr {$middle_y + 20.0}]]
