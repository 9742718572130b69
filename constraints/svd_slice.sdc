# svd_slice constraints

# Pick the mode
# The flow reads this file without SIGNOFF_MODE and then leaves scan_en and
# test_mode free, so that gated registers stay timed and shift paths get hold
# repair. Only the sign-off modes func and shift hold them by case analysis.
set mode [expr {[info exists ::SIGNOFF_MODE] ? $::SIGNOFF_MODE : "flow"}]
if {$mode ni {flow func shift}} {
  error "svd_slice.sdc: unknown mode $mode"
}
set shift [expr {$mode eq "shift"}]

# Clock
set period [expr {$shift ? 10000 : 1250}]
create_clock -name clk_core -period $period [get_ports clk_core]
set_clock_uncertainty -setup [expr {$shift ? 300 : 37.5}] [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# Test controls
# Functional mode runs with the scan muxes and the clock gates' test enable
# off. The flow must not see this, because OpenSTA passes no clock edge through
# an ICG whose SE is held.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}
# Shift mode selects the scan input of every flop and opens every clock gate.
if {$shift} {
  set_case_analysis 1 [get_ports {scan_en test_mode}]
}

# Drivers and loads
# Views for the top are written without a driving cell, because
# write_timing_model would count the clock port's driver into every arc.
set inputs [all_inputs]
if {![info exists ::abstract_view]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $inputs
}
set_load 10 [all_outputs]

# Slew limits
set_max_transition 100 [current_design]
set_max_transition -clock_path 50 [all_clocks]

# Derates
# Aging (7% on late cell delays) is applied only where the sign-off session is
# the slow corner, and always in the flow, which has the slow and fast corners
# in one session. OpenSTA uses the late derate for the capture clock in hold
# checks too, so hold at SS (and in the flow) carries the aging on the part of
# the capture clock that is not shared with the launch clock. That is a few
# picoseconds of pessimism. Hold at FF is free of it.
set role [expr {[info exists ::SIGNOFF_ROLE] ? $::SIGNOFF_ROLE : "slow"}]
set aging [expr {$role eq "slow" ? 1.07 : 1.0}]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay [expr {1.05 * $aging}]
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the SRAMs by a further 10% each way, because the fakeram has a
# typical view only. A cell derate replaces the global one, so it carries the
# OCV and aging factors too.
set_timing_derate -early -cell_delay [expr {0.95 * 0.90}] [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay [expr {1.05 * 1.10 * $aging}] [get_lib_cells */fakeram_256x128]

# Port budgets
# The top registers that serve a slice face its east pin edge across at most
# 44 um, and their clock-to-output, wire and allowed port skew come to about
# 135 ps at SS with the derates (doc/floorplan.rst). 350 ps covers the row and
# result interfaces with room for the top hold buffers. Configuration,
# status, reset and scan come from up to 150 um away, and cfg_* from clk_reg
# with its 50 ps source-latency window, so they get 600 ps. Shift mode gives
# every port 4 ns, the block's 3 ns at its pins and 1 ns for the top wiring
# to the slice.
set near [expr {$shift ? 4000 : 350}]
set far [expr {$shift ? 4000 : 600}]
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]

# Row interface
set_input_delay {*}$core -max $near [get_ports {row_valid row_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {row_valid row_data[*]}]
set_output_delay {*}$core -max $near [get_ports row_ready]
set_output_delay {*}$core -min 0 [get_ports row_ready]

# Result interface
set_input_delay {*}$core -max $near [get_ports {res_ready res_sent}]
set_input_delay {*}$core -min 0 [get_ports {res_ready res_sent}]
set_output_delay {*}$core -max $near [get_ports {res_valid res_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {res_valid res_data[*]}]

# Configuration and status
set_input_delay {*}$core -max $far [get_ports {cfg_ff_shift[*] cfg_sweeps}]
set_input_delay {*}$core -min 0 [get_ports {cfg_ff_shift[*] cfg_sweeps}]
set_output_delay {*}$core -max $far [get_ports sts_*]
set_output_delay {*}$core -min 0 [get_ports sts_*]

# Reset
set_input_delay {*}$core -max $far [get_ports rst_core_n]
set_input_delay {*}$core -min 0 [get_ports rst_core_n]

# Scan data
set_input_delay {*}$core -max $far [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max $far [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# Scan enable and test mode in the flow
# Both are static in every sign-off mode, which holds them by case analysis.
# The flow times them only so that their trees are buffered and the gated and
# shift paths are repaired, and they get the whole cycle, as at the top. With
# the far budget, the repair worked on enable paths that no mode times, such
# as scan_en to a slot clock gate's SE at -63.0 ps (runs/slice_8.rst).
if {$mode eq "flow"} {
  set_input_delay {*}$core -max 0 [get_ports {scan_en test_mode}]
  set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode}]
}
