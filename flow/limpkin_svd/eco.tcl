# limpkin_svd ECO on the routed database

# Pad shift-mode hold at the reset synchronizers
# In shift mode the tester drives each reset pin as data into its
# synchronizer's first stage. The flow's constraints hold no mode, so the flow
# never repairs this hold. Without delay cells it misses by 180.2 ps
# (clk_reg), about 80 ps (clk_fab) and 44 ps (clk_core) at SS, and by up to
# 100.6 ps at FF. An HB4 cell adds about 80 ps at SS, and two, one and one
# cells still left -16.1 ps at SS on clk_reg and -9.4 ps at TT on clk_fab
# (runs/top_7.rst). The reset pins' only other bound is their 1.25 ns maximum
# delay in func mode.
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

# Move far output-port buffers to their ports
# The placer leaves some output-port buffers 80 to 150 um from their ports,
# and repair_design does not buffer a port's own net (583 pins over the slew
# limit at SS, runs/top_8.rst). Buffers more than 25 um away are moved before
# the extraction is read, because a net moved afterwards waits for a
# parasitics update that the repair refuses to start from (EST-0104). Their
# nets keep the extraction of the old route until the second round judges
# them on the new one.
eco_open 25

# Read the extraction for each corner
# The placement estimate is set first, so that nets the round adds or changes
# fall back to it when they lose their extracted values. A single read
# without a corner leaves fast-corner hold 6 ps away from sign-off.
proc eco_read_extraction {spef} {
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}
eco_read_extraction $::env(RESULTS_DIR)/6_final.spef
eco_figures "extracted"

# Repair slew and capacitance on the extraction
# Only the nets that are over or near a limit as routed are buffered. The 20%
# margin covers the nets that the round changes, which keep the placement
# estimate. The routed wire of detoured nets exceeds a placement estimate even
# with a 30% margin (252 pins over at SS, worst 0.206 ns, runs/top_11.rst).
repair_design -slew_margin 20 -cap_margin 20 -verbose
eco_figures "after repair_design"
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose

# Repair hold with the HB delay cells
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
# Give the hold margin in the library's unit (ps)
# The new nets have no parasitics until they are routed, so the rounds below
# judge them again.
repair_timing -hold -hold_margin 35 -verbose
eco_figures "after hold repair"

set changed [eco_changed]
eco_place $changed
eco_route $changed $::env(REPORTS_DIR)/eco_route_drc.rpt
puts "eco: $index delay cells at the reset synchronizers"

# Repair again on each round's extraction
# Every route detours some of its new nets, so each round extracts the design
# and repairs and reroutes whatever is still over a limit or fails setup or
# hold. The margins are small because the estimate now covers only the few
# nets that the round changes. The first round's 9,603 rerouted nets left 631
# pins over the slew limit, and the second round's 389 buffered nets left 32
# (sign-off at SS, runs/top_12.rst). The rounds stop when the extraction shows
# nothing to repair, after ECO_ROUNDS rounds in all (4 by default).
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
