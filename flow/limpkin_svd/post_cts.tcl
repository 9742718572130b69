# Top repair after the clock tree

# Hang the SRAM clock pins on the register tree
set common [file join [file dirname [file normalize [info script]]] .. common]
source $common/sram_clock.tcl
sram_clock_attach
source $common/set_rc.tcl

# Buffer clock leaves far from their driver
# A leaf 112 um from its buffer gave 124.9 ps of clock slew at TT against
# 50 ps (runs/top_8.rst). Sequential loads more than 40 um from their driver
# are grouped by place, each group within 40 um of its first flop, and a
# BUFx24 goes at the centre of each group. A single buffer for all of them
# would stand 88 um from each of two flops 176 um apart (68.6 ps at TT,
# runs/top_11.rst).
set reach [expr {40 * [[ord::get_db_block] getDbUnitsPerMicron]}]
set master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set leaf_buffers 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  lassign [$driver getAvgXY] found dx dy
  set groups {}
  foreach iterm [$net getITerms] {
    set load_master [[$iterm getInst] getMaster]
    if {![$iterm isInputSignal] || [$load_master isBlock] || ![$load_master isSequential]} {
      continue
    }
    lassign [$iterm getAvgXY] found sx sy
    if {abs($sx - $dx) + abs($sy - $dy) <= $reach} {
      continue
    }
    set placed 0
    for {set g 0} {$g < [llength $groups]} {incr g} {
      lassign [lindex $groups $g] gx gy members
      if {abs($sx - $gx) + abs($sy - $gy) <= $reach} {
        lset groups $g 2 [concat $members [list $iterm]]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend groups [list $sx $sy [list $iterm]]
    }
  }
  foreach group $groups {
    set far [lindex $group 2]
    set xs {}
    set ys {}
    foreach iterm $far {
      lassign [$iterm getAvgXY] found sx sy
      lappend xs $sx
      lappend ys $sy
    }
    set name clk_leaf_reach_$leaf_buffers
    set buffer [odb::dbInst_create [ord::get_db_block] $master $name]
    set output [odb::dbNet_create [ord::get_db_block] ${name}_net]
    $output setSigType CLOCK
    foreach pin [$buffer getITerms] {
      if {[$pin isInputSignal]} {
        $pin connect $net
      } elseif {[$pin isOutputSignal]} {
        $pin connect $output
      }
    }
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $output
    }
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]) - [$master getWidth] / 2)}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]) - [$master getHeight] / 2)}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr leaf_buffers
  }
}
puts "Top repair: $leaf_buffers clock buffers beside leaves far from their driver"

# Remove the placement's hold buffers
# Placement repairs hold against ideal clocks, so behind the tree its buffers
# are no longer where hold needs them. A row input carried 12 of them (580 ps
# at SS) and missed setup by 143.6 ps with 124.7 ps of hold to spare at FF
# (runs/top_5.rst). The repair below puts back what the tree needs.
set placement_hold {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match hold* [$inst getName]]} {
    lappend placement_hold [$inst getName]
  }
}
estimate_parasitics -placement
if {[llength $placement_hold] > 0} {
  remove_buffers {*}[get_cells $placement_hold]
}
puts "Top repair: [llength $placement_hold] hold buffers of the placement taken out"

# Collapse stacked trunk levels
# With the trunk routed first, 111 of the 209 trunk nets were shorter than
# 6 um and held 137.9 of the 257.8 um of trunk wire below M6, which kept the
# trunk share on M6 and M7 at 94.8% against 95% (runs/top_trunk.rst). The
# gated groups are balanced against the core clock below.
source [file join $common clock_collapse.tcl]
puts "Top repair: [clock_collapse 6] stacked trunk buffers taken out"

# Feed the slice clock pins and balance the clocks
# The slice clock pins are fed ahead of the tree, and the gated registers and
# the register clock are balanced against the core clock.
set top_dir [file dirname [file normalize [info script]]]
source $top_dir/clock_balance.tcl
source $top_dir/slice_clock.tcl
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
slice_clock_attach
clock_balance

# Re-read the constraints against the built tree
# Port delays then count from the mean clock arrival at the registers, the
# register clock's after its delay.
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement

# Allow the HB delay cells for hold repair
# The platform bars every *xp* cell, the HB cells too. With buffers alone,
# hold repair placed 4,919 hold buffers, 3,737 of them in the 80 x 55 um north
# end of the column where the row inputs meet the intake and its SRAMs, and
# the global route overflowed by 2,813 there (runs/top_7.rst). HB cells
# stacked on an SRAM's write data point to an SRAM clocked late against its
# data registers (seven HB4 cells, 1.2 ns at SS, runs/top_4.rst).
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

# Repair timing and legalize
repair_timing_helper
detailed_placement
