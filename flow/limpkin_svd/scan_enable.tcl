# limpkin_svd scan enable tree

# Build a two-level scan_en tree before repair
# Left to repair_design, the net of some 2,300 loads becomes one chain of 40
# repeaters, 2.1 ns long, against the flow's 1.25 ns bound.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Group a net's loads by tile and drive each group from its own buffer
proc split_by_tile {net_name tile cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set groups [dict create]
  foreach iterm [[$block findNet $net_name] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    set key "[expr {int($x / ($tile * $dbu))}],[expr {int($y / ($tile * $dbu))}]"
    dict lappend groups $key [list $iterm $x $y]
  }

  set count 0
  set master [[ord::get_db] findMaster $cell]
  set source [$block findNet $net_name]
  dict for {key members} $groups {
    if {[llength $members] < 2} {
      continue
    }
    set name "${net_name}_tree_[string map {, _} $key]_[llength [$source getITerms]]"
    set buffer [odb::dbInst_create $block $master $name]
    set branch [odb::dbNet_create $block "${name}_net"]
    set sum_x 0
    set sum_y 0
    foreach member $members {
      lassign $member iterm x y
      $iterm disconnect
      $iterm connect $branch
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $branch
    $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $buffer setPlacementStatus PLACED
    incr count
  }
  puts "scan_enable: $count $cell buffers on $net_name, tiles of $tile um"
}

# Find the net behind the port's input buffer
set net [[$block findBTerm scan_en] getNet]
set loads [$net getITerms]
if {[llength $loads] == 1 && [[[lindex $loads 0] getInst] getMaster] ne "NULL"} {
  set port_buffer [[lindex $loads 0] getInst]
  set net [[$port_buffer findITerm Y] getNet]
}
set net_name [$net getName]
puts "scan_enable: [llength [$net getITerms]] pins on $net_name"

# Drive leaf tiles, then the tiles' buffers
split_by_tile $net_name 20.0 BUFx4_ASAP7_75t_L
split_by_tile $net_name 80.0 BUFx12f_ASAP7_75t_L
