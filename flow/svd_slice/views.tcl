# Slice views for the top

# Load one corner only
# With several corners loaded, every view gets the slow clock-to-output.
source $::env(SCRIPTS_DIR)/util.tcl
if {[llength $::env(CORNERS)] != 1} {
  error "views.tcl: give exactly one corner in CORNERS"
}
set view_corner $::env(CORNERS)

# Scale a copy of the SRAM's Liberty
# write_timing_model ignores set_timing_derate, so the spread of the SRAM's
# typical-only view goes into a copy under the work folder. Its cell delays
# scale by 0.90 at the fresh operating condition and 1.10 at aged.
set sram_spread {0.90 1.10}
set sram_liberty fakeram_256x128.lib
set scaled $::env(OBJECTS_DIR)/views_liberty_$view_corner
lassign [dict get {slow {0.63 100} typical {0.7 25} fast {0.77 0}} $view_corner] voltage temperature
set libraries $::env([string toupper $view_corner]_LIB_FILES)
set sram [lsearch -inline -all $libraries */$sram_liberty]
if {[llength $sram] != 1} {
  error "views.tcl: [llength $sram] copies of $sram_liberty in the $view_corner libraries"
}
file delete -force $scaled
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
lassign $sram_spread sram_early sram_late
set scaler [file dirname [file normalize [info script]]]/../../scripts/handoff_liberty.py
puts [exec $python $scaler --early $sram_early --late $sram_late \
  --voltage $voltage --temperature $temperature --out $scaled $sram 2>@1]

# Read the corner's libraries with the scaled SRAM
define_corners $view_corner
foreach library $libraries {
  if {$library eq $sram} {
    set library $scaled/$sram_liberty
  }
  read_liberty -corner $view_corner $library
}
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
# The top's cell derates reach the views' delay arcs but not their setup and
# hold values, which are check arcs. check-boundary therefore holds the top's
# arrival at each slice input to the slice's own budgets. Derates built into
# the views would miss the slice's wires and count twice at the top.
set_timing_derate -early -cell_delay 1.0
set_timing_derate -late -cell_delay 1.0
set_timing_derate -early -net_delay 1.0
set_timing_derate -late -net_delay 1.0
set_timing_derate -early -cell_delay 1.0 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.0 [get_lib_cells */fakeram_256x128]
set_operating_conditions -analysis_type on_chip_variation -library fakeram_256x128 -min fresh -max aged

# Read or estimate parasitics
# Views of the routed database read its extracted SPEF, and earlier views
# estimate the wires from placement.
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
