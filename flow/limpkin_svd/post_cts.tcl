# Top repair after the clock tree

# Hang the SRAM clock pins on the register tree
set common [file join [file dirname [file normalize [info script]]] .. common]
source $common/sram_clock.tcl
sram_clock_attach
source $common/set_rc.tcl

# Take out the hold buffers of the placement's repair
# Placement repairs hold against ideal clocks. Behind the tree those buffers
# are no longer where hold needs them: on top run 5 a row input carried 12 of
# them (580 ps at SS) and missed setup by 143.6 ps with 124.7 ps of hold to
# spare at FF. The repair below puts back what the tree needs.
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

# Feed the slices' clock pins ahead of the tree, and balance the gated
# registers and the register clock against the core clock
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

# Allow the delay cells for hold repair
# The platform bars every *xp* cell, the HB delay cells too. With buffers
# alone, top run 6 ended with 4,919 hold buffers, 3,737 of them in the
# 80 x 55 um north end of the column, where the row inputs meet the intake
# and its SRAMs, and its global route overflowed by 2,813 there after 30
# extra iterations. (On top run 4 hold repair had put seven HB4 cells on an
# SRAM's write data, 1.2 ns at SS, but that tree clocked the SRAM 175 ps
# after its data registers at FF; the tree of run 6 balances them.)
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

# Repair timing and legalize
repair_timing_helper
detailed_placement
