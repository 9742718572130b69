# Slice repair after the clock tree

# Hang the SRAM clock pins on the register tree
set common [file join [file dirname [file normalize [info script]]] .. common]
source $common/sram_clock.tcl
sram_clock_attach
source $common/set_rc.tcl

# Estimate the wires again
# The tree step's estimate predates the SRAM clock buffers, and buffer
# insertion on it stops with EST-0104 (inconsistent parasitics state).
estimate_parasitics -placement

# Split the word clock gate nets
# The new buffers are legalized with the repair cells below.
source [file join [file dirname [file normalize [info script]]] clock_split.tcl]
clock_split_gate_nets

# Re-read the constraints against the built tree
# Port delays then count from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
estimate_parasitics -placement

# Split tree nets with slow buffer inputs
# The split reads the propagated slews on the estimate. The constraints are
# read again if it added buffers, so that the port delays count from the
# finished tree.
if {[clock_split_tree_buffers] > 0} {
  read_sdc $::env(SLICE_SDC)
  estimate_parasitics -placement
}

# Allow the delay cells for hold repair
# The don't-use list bars every *xp* cell, the HB delay cells among them. With
# buffers alone, hold repair after the tree added 14,377 buffers and still left
# -63 ps where a scan chain hops between branches of the tree
# (runs/slice_11.rst).
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

# Repair timing and legalize
repair_timing_helper
detailed_placement
