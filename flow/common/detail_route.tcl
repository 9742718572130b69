# Detailed route after the clock-first global route (both levels)
#
# ORFS's own step refuses a database on which grt::have_routes is false, and
# the router reports that for any database in which some nets have wires,
# however many nets have guides: the clock nets, routed in detail by the
# trunk and leaf passes, make the top's 5_1_grt.odb read as unrouted (330
# nets with wires, 31,627 with guides). This step runs the same detailed
# route, antenna repair and checks on that database, and writes 5_2_route.odb
# for ORFS's later steps. The detailed router keeps the clock's wires and
# routes every net with guides.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
erase_non_stage_variables route
set_propagated_clock [all_clocks]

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

set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log -drc_report_iter_step 5 -verbose 1]
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
log_cmd detailed_route {*}$route_args

# Antenna repair, each round followed by a detailed route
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
