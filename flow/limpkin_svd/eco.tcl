# limpkin_svd ECO on the routed database

# Shift-mode hold at the reset synchronizers
# In shift the tester drives each reset pin as data into its synchronizer's
# first stage. The flow's constraints hold no mode, so the flow never repairs
# that hold, and the routed top of run 7 missed it at sign-off by 180.2 ps
# (clk_reg), about 80 ps (clk_fab) and 44 ps (clk_core) at SS, and by up to
# 100.6 ps at FF. HB4 delay cells go ahead of each first stage's D pin; the
# reset pins' only other bound is their 1.25 ns maximum delay in func. Two,
# one and one cells left -16.1 ps at SS on clk_reg and -9.4 ps at TT on
# clk_fab (top ECO 7a), about 80 ps a cell at SS.
set eco_pins {
  {u_reg_reset_sync.stage1_n$_DFF_P_/D} 3
  {u_fab_reset_sync.stage1_n$_DFF_P_/D} 2
  {u_core_reset_sync.stage1_n$_DFF_P_/D} 2
}

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [file normalize [info script]]] ../common/eco_repair.tcl]
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

# Output ports
# The placer left some output-port buffers 80 to 150 um from their ports
# (top run 8: scan_out[30] at 0.470 ns of slew at SS, 583 pins over the
# limit), and repair_design does not buffer a port's own net. Those more
# than 25 um away move to their ports.
eco_open 25

# Slew on the placement's estimates, which follow the moved buffers, with
# buffers only: with the HB cells free, repair_design put an HB1 on a
# row_ready path (top run 8, -182.6 ps at SS). The margin covers the routed
# wire, which the estimate underrates. At 40%, with 30 ps kept for setup and
# hold, the second ECO of top run 9 added 2,014 buffers, routed 8,968 nets
# again and came out worse on every count (setup -58.4 ps, hold -44.5 ps,
# 68 slew pins), so 30% and the small margins below stay.
estimate_parasitics -placement
repair_design -slew_margin 30 -cap_margin 20 -verbose
eco_release [eco_changed]

# Setup and hold on the routed parasitics. Nets that the steps above made or
# changed keep the placement's estimate.
read_spef $::env(RESULTS_DIR)/6_final.spef
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose

# Hold, with the HB delay cells
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
set index 0
foreach {pin_name count} $eco_pins {
  set pin [get_pins $pin_name]
  if {$pin eq ""} {
    error "eco: no pin $pin_name"
  }
  for {set k 0} {$k < $count} {incr k} {
    insert_buffer -buffer_cell HB4xp67_ASAP7_75t_R -load_pins $pin \
      -buffer_name eco_hold_$index -net_name eco_hold_net_$index
    incr index
  }
  puts "eco: $count HB4 ahead of $pin_name"
}
# The new nets have no parasitics until they are routed, so the round is
# judged again at sign-off. The margin is in the library's unit (ps). Top run
# 9 gave 0.005, meant as 5 ps, and its routed hold cells left -27.3 ps at FF.
repair_timing -hold -hold_margin 35 -verbose

set changed [eco_changed]
eco_place $changed
eco_route $changed $::env(REPORTS_DIR)/eco_route_drc.rpt

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
puts "eco: $index delay cells at the reset synchronizers"
