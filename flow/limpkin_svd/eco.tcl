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
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]

# Open the routed database for edits
remove_fillers
global_route -start_incremental
unset_dont_use [get_lib_cells */HB4xp67_ASAP7_75t_R]

set touched {}
set index 0
foreach {pin_name count} $eco_pins {
  set pin [get_pins $pin_name]
  if {$pin eq ""} {
    error "eco: no pin $pin_name"
  }
  set net [get_nets -of_objects $pin]
  lappend touched [get_full_name $net]
  for {set k 0} {$k < $count} {incr k} {
    insert_buffer -buffer_cell HB4xp67_ASAP7_75t_R -load_pins $pin \
      -buffer_name eco_hold_$index -net_name eco_hold_net_$index
    incr index
  }
  puts "eco: $count HB4 ahead of $pin_name"
}

# Legalize the new cells only
set locked {}
foreach inst [$block getInsts] {
  if {![string match eco_hold_* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Route the touched nets again
foreach name $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -allow_congestion
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
puts "eco: $index delay cells, [llength $touched] nets routed again"
