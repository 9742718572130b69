# limpkin_svd timing model of one corner

set ::handoff_step handoff_model
source [file dirname [file normalize [info script]]]/handoff_common.tcl

set corner [handoff_setting HANDOFF_CORNER]
set database [handoff_setting HANDOFF_DATABASE]
set spef [handoff_setting HANDOFF_SPEF]
set sdc [handoff_setting HANDOFF_SDC]
set slice_views [handoff_setting HANDOFF_SLICE_VIEWS]
set work [handoff_setting HANDOFF_WORK]
set aging [handoff_setting HANDOFF_AGING]
set sram_spread [handoff_setting HANDOFF_SRAM_SPREAD "0.90 1.10"]
set python [handoff_setting PYTHON python3]
set mode [handoff_setting HANDOFF_MODE func]
set output [handoff_setting HANDOFF_OUTPUT]
set library [file rootname [file tail $output]]
handoff_need $database database
handoff_need $spef SPEF

# Scale copies of this corner's Liberty
# The SDC ages the setup corner only.
if {$corner ne "slow"} {
  set aging 1.0
}
set scaled $work/liberty_$corner
set cells [concat [handoff_kit_liberty $corner] $slice_views/svd_slice_$corner.lib]
set sram [lsearch -inline -all $cells */fakeram_256x128.lib]
set cells [lsearch -inline -all -not $cells */fakeram_256x128.lib]
file delete -force $scaled
lassign $sram_spread sram_early sram_late
lassign [dict get {slow {0.63 100} typical {0.7 25} fast {0.77 0}} $corner] voltage temperature
set scaler [list $python [file dirname [file normalize [info script]]]/handoff_liberty.py \
  --voltage $voltage --temperature $temperature --out $scaled]
if {[catch {
  puts [exec {*}$scaler --early 1.0 --late $aging {*}$cells 2>@1]
  puts [exec {*}$scaler --early $sram_early --late [expr {$sram_late * $aging}] {*}$sram 2>@1]
} message]} {
  handoff_fail "scaling the Liberty failed: $message"
}
set libraries [lsort [glob -nocomplain $scaled/*.lib]]
if {[llength $libraries] != [llength $cells] + [llength $sram]} {
  handoff_fail "[llength $libraries] scaled libraries in $scaled"
}
handoff_read_liberty $libraries
read_db $database
read_spef $spef
puts "handoff_model: $corner corner, [llength $libraries] libraries, parasitics from $spef"

# Read the constraints without driving cells
# write_timing_model would count the clock port's driver into every arc.
handoff_read_constraints $sdc $mode $corner ::sta::set_drive_cell_cmd
if {abs($::aging - $aging) > 1e-6} {
  handoff_fail "the constraints age late cell delays by $::aging at $corner, the scaled Liberty by $aging"
}

# Carry the derates in the libraries
# write_timing_model ignores set_timing_derate, so the scaled copies hold the
# derates. The fresh condition gives each library its early factor, and aged
# its late one.
set_timing_derate -early -cell_delay 1.0
set_timing_derate -late -cell_delay 1.0
set_timing_derate -early -net_delay 1.0
set_timing_derate -late -net_delay 1.0
set_timing_derate -early -cell_delay 1.0 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.0 [get_lib_cells */fakeram_256x128]
set_operating_conditions -analysis_type on_chip_variation -min fresh -max aged

# Write the model
set draft $output.draft
write_timing_model -library_name $library $draft

# Put the header in front
set corners {slow "SS, 0.63 V, 100 C" typical "TT, 0.7 V, 25 C" fast "FF, 0.77 V, 0 C"}
if {$aging != 1.0} {
  set aged "late cell delays x $aging (end-of-life aging, in setup and clock-to-output arcs)"
} else {
  set aged "no aging (the block is aged at the setup corner only)"
}
set handle [open $draft]
set body [read $handle]
close $handle
set handle [open $output w]
puts $handle "/*"
puts $handle "  $library: timing model of limpkin_svd at [dict get $corners $corner], mode $mode"
puts $handle "  Written by scripts/handoff_model.tcl from [file tail $database] with [file tail $spef]."
puts $handle "  Derates contained:"
puts $handle "    $aged"
puts $handle "    fakeram_256x128 x $sram_early early, x $sram_late late (typical-only SRAM view)"
puts $handle "  Left to the integrator: OCV (5% on cells and nets, early and late), clock"
puts $handle "  uncertainty, the 50 ps window between clk_reg and clk_core, input drivers"
puts $handle "  and output loads."
puts $handle "  Clocks are propagated. The clock tree paths give the block's insertion delay."
puts $handle "*/"
puts -nonewline $handle $body
close $handle
file delete $draft
puts "handoff_model: wrote $output"
