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
# than 25 um away move to their ports. They move before the extraction is
# read: moved after it, their nets' parasitics wait for an update that the
# repair refuses to start from (EST-0104). Their nets keep the extraction of
# their old route, and the second round below judges them on their new one.
eco_open 25

# Read the extraction for each corner
# The placement estimate goes first: nets that the round makes or changes
# lose their extracted values and fall back to it. Read once without a
# corner, the SPEF left fast-corner hold 6 ps away from sign-off's.
proc eco_read_extraction {spef} {
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}
eco_read_extraction $::env(RESULTS_DIR)/6_final.spef
eco_figures "extracted"

# Slew and capacitance on the extraction
# Until top run 11 this round ran on the placement's estimate for every net,
# with a 30% slew margin. The routed wire of detoured nets exceeded it:
# 252 pins over the limit at SS after the ECO (worst 0.206 ns at
# hold24919/A, a net 8 um across with 2.1 kOhm of routed wire). On the
# extraction only the nets that are over, or near, the limit as routed are
# buffered; the margin covers the nets that the round changes, which keep
# the estimate.
repair_design -slew_margin 20 -cap_margin 20 -verbose
eco_figures "after repair_design"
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
# judged again after its route. The margin is in the library's unit (ps).
# Top run 9 gave 0.005, meant as 5 ps, and its routed hold cells left
# -27.3 ps at FF.
repair_timing -hold -hold_margin 35 -verbose
eco_figures "after hold repair"

set changed [eco_changed]
eco_place $changed
eco_route $changed $::env(REPORTS_DIR)/eco_route_drc.rpt
puts "eco: $index delay cells at the reset synchronizers"

# Later rounds on the ECO's own extraction
# Nets that a round made or rerouted are judged on their routed wire. What is
# still over a limit, or fails setup or hold, is repaired and routed again,
# with small margins, since the estimate now covers only the few nets that
# the round changes. Each round's route detours some of its new nets: on top
# run 12 the first round's 9,603 rerouted nets left 631 pins over the slew
# limit, and the second round's 389 buffered nets 32 (sign-off, SS). The
# rounds go on until the extraction shows nothing to repair, at most
# ECO_ROUNDS in all.
set rounds [expr {[env_var_exists_and_non_empty ECO_ROUNDS] ? $::env(ECO_ROUNDS) : 4}]
define_process_corner -ext_model_index 0 X
for {set round 2} {1} {incr round} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/6_eco_round[expr {$round - 1}].spef
  eco_open
  eco_read_extraction $::env(RESULTS_DIR)/6_eco_round[expr {$round - 1}].spef
  eco_figures "round [expr {$round - 1}] routed and extracted"
  set misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
                    + [sta::endpoint_violation_count max] + [sta::endpoint_violation_count min]}]
  if {$misses == 0 || $round > $rounds} {
    puts "eco: [expr {$round - 1}] rounds, $misses misses left on the extraction"
    filler_placement $::env(FILL_CELLS)
    global_connect
    break
  }
  repair_design -slew_margin 15 -cap_margin 15 -verbose
  repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
  repair_timing -hold -hold_margin 15 -verbose
  eco_figures "round $round repaired"
  set changed [eco_changed]
  if {[llength $changed] == 0} {
    puts "eco: round $round changed nothing, $misses misses left on the extraction"
    filler_placement $::env(FILL_CELLS)
    global_connect
    break
  }
  eco_place $changed
  eco_route $changed $::env(REPORTS_DIR)/eco_route${round}_drc.rpt
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
