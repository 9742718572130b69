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

# Hold repair uses buffers, not the HB delay cells
# On top run 4 hold repair put seven HB4 cells on the intake's write data to
# its SRAM. Their delay at SS is about three times that at FF, and the path
# then missed setup by 280.1 ps. A buffer's delay grows less from FF to SS.

# Repair timing and legalize
repair_timing_helper
detailed_placement
