# Slice repair after the clock tree

# Hang the SRAM clock pins on the register tree
set common [file join [file dirname [file normalize [info script]]] .. common]
source $common/sram_clock.tcl
sram_clock_attach
source $common/set_rc.tcl

# Estimate the wires again after the SRAM clock buffers
# The tree step's estimate predates them, and the resizer's buffer insertion
# below stops on that state (EST-0104, "inconsistent parasitics state", in
# the first start of slice run 17).
estimate_parasitics -placement

# Split the word clock gates' nets of the slots' bank trees
# (clock_split.tcl). The new buffers are legalized with the repair's cells
# below.
source [file join [file dirname [file normalize [info script]]] clock_split.tcl]
clock_split_gate_nets

# Re-read the constraints against the built tree
# Port delays then count from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
estimate_parasitics -placement

# Copy the register tree's buffers whose nets drive too many tree buffers
# (clock_split.tcl); this reads the propagated clocks' slews on the estimate.
# The constraints are read again if it copied any, so that the port delays
# count from the finished tree.
if {[clock_split_tree_buffers] > 0} {
  read_sdc $::env(SLICE_SDC)
  estimate_parasitics -placement
}

# Allow the delay cells for hold repair
# The platform bars every *xp* cell, the HB delay cells too. Run 11's hold
# repair after the tree, with buffers only, added 14,377 of them and still left
# -63 ps on scan inputs, where a chain hops between branches of the tree.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

# Repair timing and legalize
repair_timing_helper
detailed_placement
