# Detailed route after the clock-first global route (both levels)

# Load the clock-first global route
# ORFS's own route step refuses this database, because grt::have_routes is
# false once some nets have wires, however many have guides. The clock passes
# leave the clock nets wired (330 wired and 31,627 guided nets on the top,
# runs/top_11.rst), so this step runs the same detailed route, antenna repair
# and checks, and writes 5_2_route.odb for the later ORFS steps.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
erase_non_stage_variables route
set_propagated_clock [all_clocks]

# Count the nets with guides
set block [ord::get_db_block]
set guided 0
foreach net [$block getNets] {
  if {[llength [$net getGuides]] > 0} {
    incr guided
  }
}
if {$guided == 0} {
  error "detail_route: no net of 5_1_grt.odb has global-route guides"
}
puts "detail_route: $guided nets with guides"

# Route every guided net in detail
# The router keeps the clock wires and routes every net that has guides.
set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log -drc_report_iter_step 5 -verbose 1]
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
log_cmd detailed_route {*}$route_args

# Repair antennas, routing again after each round
if {[env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_DRT]} {
  set rounds 0
  while {$rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) && [repair_antennas]} {
    log_cmd detailed_route {*}$route_args
    incr rounds
  }
}
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if {![design_is_routed]} {
  error "detail_route: the design has unrouted nets"
}
report_design_area
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
