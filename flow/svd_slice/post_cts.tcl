# Slice repair after the clock tree

# Re-read the constraints against the built tree
# Port delays then count from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
estimate_parasitics -placement

# Repair timing and legalize
repair_timing_helper
detailed_placement
