# Slice views for the top

# Load one corner only
# With several corners loaded, every view gets the slow clock-to-output.
source $::env(SCRIPTS_DIR)/util.tcl
if {[llength $::env(CORNERS)] != 1} {
  error "views.tcl: give exactly one corner in CORNERS"
}
set view_corner $::env(CORNERS)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(VIEW_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

# Read the constraints without driving cells
# write_timing_model would count the clock port's driver into every arc. A
# database with a clock tree gives its arcs with propagated clocks, and the
# port budgets then count from the tree's mean arrival.
set ::abstract_view 1
if {![string match 3_* $::env(VIEW_ODB)]} {
  set ::clock_tree_built 1
  source [file dirname [file normalize [info script]]]/../common/set_rc.tcl
}
read_sdc $::env(SLICE_SDC)

# Leave OCV and aging to the top
# The top derates the slice's arcs as a whole, so the views carry only the
# SRAMs' extra 10% for their typical-only model, which the top cannot see.
set_timing_derate -early -cell_delay 1.0
set_timing_derate -late -cell_delay 1.0
set_timing_derate -early -net_delay 1.0
set_timing_derate -late -net_delay 1.0
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# Parasitics
# The routed database's views read its extracted SPEF; earlier ones estimate
# the wires from placement.
if {[string match 6_* $::env(VIEW_ODB)]} {
  set spef $::env(RESULTS_DIR)/6_final.spef
  if {![file readable $spef]} {
    error "views.tcl: no $spef for the routed database"
  }
  read_spef $spef
  puts "Views: parasitics from $spef"
} else {
  estimate_parasitics -placement
  puts "Views: parasitics estimated from placement"
}

# Write the Liberty view of this corner, and the LEF once
set views [file normalize $::env(RESULTS_DIR)/../../../../views]
file mkdir $views
puts "Views: writing $views/svd_slice_$view_corner.lib"
write_timing_model -scene $view_corner -library_name svd_slice_$view_corner $views/svd_slice_$view_corner.lib

# Write the mean clock arrival at the registers
# The top balances its registers that talk to a slice against this figure,
# from which the slice's own port budgets count too. The Liberty view gives
# only the earliest and latest register.
if {[info exists ::clock_tree_built]} {
  set arrival [mean_clock_arrival clk_core]
  set handle [open $views/svd_slice_$view_corner.arrival w]
  puts $handle [format %.1f $arrival]
  close $handle
  puts [format "Views: mean clock arrival %.1f ps at the registers" $arrival]
}
if {$view_corner eq "slow"} {
  puts "Views: writing $views/svd_slice.lef"
  write_abstract_lef -bloat_occupied_layers $views/svd_slice.lef
}
