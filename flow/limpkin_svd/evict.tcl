# limpkin_svd cells off the slices

# Move cells off the slices
# Repair buffers of long nets land on their Steiner points, some in the middle
# of a slice, out of the legalizer's reach from any row. Each cell over a
# slice moves to the nearest slice edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set margin [expr {round(0.5 * $dbu)}]
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "svd_slice"} {
    lappend slices [$inst getBBox]
  }
}

set moved 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    continue
  }
  lassign [$inst getLocation] x y
  set center_x [expr {$x + [$master getWidth] / 2}]
  set center_y [expr {$y + [$master getHeight] / 2}]
  foreach box $slices {
    if {$center_x <= [$box xMin] || $center_x >= [$box xMax] ||
        $center_y <= [$box yMin] || $center_y >= [$box yMax]} {
      continue
    }

    # Take the shortest way out
    set moves [list \
      [list [expr {[$box xMin] - $center_x}] 0] \
      [list [expr {[$box xMax] - $center_x}] 0] \
      [list 0 [expr {[$box yMin] - $center_y}]] \
      [list 0 [expr {[$box yMax] - $center_y}]]]
    set best [lindex [lsort -command {apply {{a b} {
      expr {abs([lindex $a 0]) + abs([lindex $a 1]) - abs([lindex $b 0]) - abs([lindex $b 1])}
    }}} $moves] 0]
    lassign $best dx dy
    set dx [expr {$dx + ($dx > 0 ? $margin : ($dx < 0 ? -$margin - [$master getWidth] : 0))}]
    set dy [expr {$dy + ($dy > 0 ? $margin : ($dy < 0 ? -$margin - [$master getHeight] : 0))}]
    $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
    incr moved
    break
  }
}
puts "evict: $moved cells moved off the slices"

# Drop the fences before legalization
# The legalizer keeps cells of no group out of a region, and the buffers that
# resizing put among the fabric stages and beside regs would find no site.
# The stages only move locally from here.
set fences [llength [$block getRegions]]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
puts "evict: $fences fences dropped before legalization"
