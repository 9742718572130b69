# limpkin_svd constraints

# Pick the mode
# The flow reads this file without SIGNOFF_MODE and then leaves scan_en and
# test_mode free, so that gated registers stay timed and shift paths get hold
# repair. Only the sign-off modes func and shift hold them by case analysis.
set mode [expr {[info exists ::SIGNOFF_MODE] ? $::SIGNOFF_MODE : "flow"}]
if {$mode ni {flow func shift}} {
  error "limpkin_svd.sdc: unknown mode $mode"
}
set shift [expr {$mode eq "shift"}]

# Core clock
create_clock -name clk_core -period [expr {$shift ? 10000 : 1250}] [get_ports clk_core]
set_clock_uncertainty -setup [expr {$shift ? 300 : 37.5}] [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# Register clock
# clk_reg is the SoC's divide-by-2 of clk_core with aligned rising edges, so it
# is timed as a related clock.
create_clock -name clk_reg -period [expr {$shift ? 10000 : 2500}] [get_ports clk_reg]
set_clock_uncertainty -setup [expr {$shift ? 300 : 75}] [get_clocks clk_reg]
set_clock_uncertainty -hold 10 [get_clocks clk_reg]

# Window between core and register clocks
# The SoC divider may place clk_reg up to 50 ps either side of clk_core. The
# window is added to the uncertainty between the two clocks only, which
# charges every path between them as a source-latency window of -50 to +50 ps
# on clk_reg would. A source-latency window is not used, because OpenSTA
# removes no pessimism from an early and late source latency, so it would
# also cost 100 ps of hold on paths inside clk_reg (the reset synchronizer at
# -52 ps in the placed top) and on the AXI ports, whose data follow clk_reg.
set window 50
set_clock_uncertainty -from [get_clocks clk_core] -to [get_clocks clk_reg] \
  -setup [expr {($shift ? 300 : 75) + $window}]
set_clock_uncertainty -from [get_clocks clk_reg] -to [get_clocks clk_core] \
  -setup [expr {($shift ? 300 : 37.5) + $window}]
set_clock_uncertainty -from [get_clocks clk_core] -to [get_clocks clk_reg] -hold [expr {10 + $window}]
set_clock_uncertainty -from [get_clocks clk_reg] -to [get_clocks clk_core] -hold [expr {10 + $window}]

# Fabric clock
# clk_fab is asynchronous, but no path joins it to the other clocks, so it
# needs no clock group.
create_clock -name clk_fab -period [expr {$shift ? 10000 : 1428}] [get_ports clk_fab]
set_clock_uncertainty -setup [expr {$shift ? 300 : 42.9}] [get_clocks clk_fab]
set_clock_uncertainty -hold 10 [get_clocks clk_fab]

# Test controls
# Functional mode runs with the scan muxes, the clock gates' test enable and
# the reset synchronizer bypass off. The flow must not see this, because
# OpenSTA passes no clock edge through an ICG whose SE is held.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}
# Shift mode selects the scan input of every flop, opens every clock gate and
# hands the resets to the tester.
if {$shift} {
  set_case_analysis 1 [get_ports {scan_en test_mode}]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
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
# Shift mode gives every port 3 ns each way.
set budget [dict create row_in 500 row_out 550 vec_in 550 vec_out 600 \
  axi 1000 fab_in 700 fab_out 650 scan_in 500 scan_out 550]
if {$shift} {
  dict for {name value} $budget {
    dict set budget $name 3000
  }
}
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set reg [at_mean_arrival clk_reg]
set fab [at_mean_arrival clk_fab]

# PHY rows, north edge
set_input_delay {*}$core -max [dict get $budget row_in] [get_ports {row_valid row_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {row_valid row_data[*]}]
set_output_delay {*}$core -max [dict get $budget row_out] [get_ports row_ready]
set_output_delay {*}$core -min 0 [get_ports row_ready]

# Precoder stream, south edge
set_input_delay {*}$core -max [dict get $budget vec_in] [get_ports vec_ready]
set_input_delay {*}$core -min 0 [get_ports vec_ready]
set_output_delay {*}$core -max [dict get $budget vec_out] [get_ports {vec_valid vec_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {vec_valid vec_data[*]}]

# AXI4-Lite, west edge
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$reg -max [dict get $budget axi] $axi_inputs
set_input_delay {*}$reg -min 0 $axi_inputs
set_output_delay {*}$reg -max [dict get $budget axi] $axi_outputs
set_output_delay {*}$reg -min 0 $axi_outputs

# Fabric bus, in on the west edge and out on the east
set_input_delay {*}$fab -max [dict get $budget fab_in] [get_ports {fab_in_valid fab_in_data[*]}]
set_input_delay {*}$fab -min 0 [get_ports {fab_in_valid fab_in_data[*]}]
set_output_delay {*}$fab -max [dict get $budget fab_out] [get_ports {fab_out_valid fab_out_data[*]}]
set_output_delay {*}$fab -min 0 [get_ports {fab_out_valid fab_out_data[*]}]

# Scan data
# Chains 0 to 33 shift on clk_core, chain 34 on clk_reg and chain 35 on
# clk_fab.
set core_chain_inputs {}
set core_chain_outputs {}
for {set index 0} {$index < 34} {incr index} {
  lappend core_chain_inputs "scan_in\[$index\]"
  lappend core_chain_outputs "scan_out\[$index\]"
}
set_input_delay {*}$core -max [dict get $budget scan_in] [get_ports $core_chain_inputs]
set_input_delay {*}$core -min 0 [get_ports $core_chain_inputs]
set_output_delay {*}$core -max [dict get $budget scan_out] [get_ports $core_chain_outputs]
set_output_delay {*}$core -min 0 [get_ports $core_chain_outputs]
set_input_delay {*}$reg -max [dict get $budget scan_in] [get_ports {scan_in[34]}]
set_input_delay {*}$reg -min 0 [get_ports {scan_in[34]}]
set_output_delay {*}$reg -max [dict get $budget scan_out] [get_ports {scan_out[34]}]
set_output_delay {*}$reg -min 0 [get_ports {scan_out[34]}]
set_input_delay {*}$fab -max [dict get $budget scan_in] [get_ports {scan_in[35]}]
set_input_delay {*}$fab -min 0 [get_ports {scan_in[35]}]
set_output_delay {*}$fab -max [dict get $budget scan_out] [get_ports {scan_out[35]}]
set_output_delay {*}$fab -min 0 [get_ports {scan_out[35]}]

# Resets in shift
# test_mode bypasses the reset synchronizers, so the tester drives each reset
# as a data input of its own clock.
if {$shift} {
  set_input_delay {*}$core -max 3000 [get_ports rst_core_n]
  set_input_delay {*}$core -min 0 [get_ports rst_core_n]
  set_input_delay {*}$reg -max 3000 [get_ports rst_reg_n]
  set_input_delay {*}$reg -min 0 [get_ports rst_reg_n]
  set_input_delay {*}$fab -max 3000 [get_ports rst_fab_n]
  set_input_delay {*}$fab -min 0 [get_ports rst_fab_n]
}

# Resets in func and flow
# The reset pins are asynchronous and reach only the first stage of their
# synchronizers, so their delay is bounded to one core period and their hold
# is not checked.
# A reset pin reaches an output only through the synchronizer bypass, which
# test_mode selects. In func test_mode is 0, and in the flow that path would
# only be timed against a budget it never has, so it is left untimed there.
if {!$shift} {
  set_max_delay 1250 -ignore_clock_latency -from [get_ports {rst_core_n rst_reg_n rst_fab_n}]
  set_false_path -hold -from [get_ports {rst_core_n rst_reg_n rst_fab_n}]
}
if {$mode eq "flow"} {
  set_false_path -from [get_ports {rst_core_n rst_reg_n rst_fab_n}] -to [all_outputs]
}

# Scan enable and test mode in the flow
# Both are static in functional operation and feed registers of all three
# clocks. Bound them like the resets, because an input delay on one clock would
# time them against the unrelated clk_fab.
# Their paths to outputs go through the reset gating of the handshakes, and
# every sign-off mode holds both constant, so those paths never occur and are
# not timed in the flow either.
if {$mode eq "flow"} {
  set_max_delay 1250 -ignore_clock_latency -from [get_ports {scan_en test_mode}]
  set_false_path -hold -from [get_ports {scan_en test_mode}]
  set_false_path -from [get_ports {scan_en test_mode}] -to [all_outputs]
}
