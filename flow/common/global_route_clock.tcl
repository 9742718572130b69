# Global route, clock nets first (both levels)
#
# CLOCK_FIRST_ODB names the database to start from (4_cts.odb, or the top's
# repaired global route), CLOCK_TRUNK_LAYERS the two layers that carry the
# trunk. CLOCK_ROUTE_PASS is one of
#   trunk  the trunk nets alone (clock_nets.tcl), held to the trunk layers;
#   leaf   the leaf nets, around the trunk's wires (from 5_0_trunk_route.odb),
#          on the layer ranges of the floorplan.
# The router holds a clock net to the clock layers only when no register
# clock pin is among its loads, and a clock gate's clock pin is one. Routed
# in one pass, the top's nets into its clock gates, which are trunk nets,
# went to M2 to M5 (top run 9: 83.4% of the clock guides on M6 and M7), and
# the slice's nets into the word clock gates of its slots to M2 and M3
# (slice run 14: 12 nets with 842 um there, 46% of the trunk wire off M4 and
# M5). Each level therefore routes its trunk in a pass of its own.

source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables grt
set pass $::env(CLOCK_ROUTE_PASS)
if {$pass ni {trunk leaf}} {
  error "global_route_clock.tcl: CLOCK_ROUTE_PASS must be trunk or leaf, not $pass"
}
set start [expr {$pass eq "leaf" ? "5_0_trunk_route.odb" : $::env(CLOCK_FIRST_ODB)}]
load_design $start 4_cts.sdc
# Route layers of the level's route steps (GRT_LAYERS_TCL, the slice's)
if {[env_var_exists_and_non_empty GRT_LAYERS_TCL]} {
  puts "Global route: layer adjustments of $::env(GRT_LAYERS_TCL)"
  source $::env(GRT_LAYERS_TCL)
}
set common_dir [file dirname [file normalize [info script]]]
source $common_dir/clock_ndr.tcl
source $common_dir/clock_nets.tcl
set block [ord::get_db_block]

# Forget earlier guides
# The top starts from its repaired global route, whose guides cover every
# net, and the leaf pass from the trunk's. The clock's detailed route that
# follows must see the guides of this pass alone.
source $common_dir/guides.tcl
puts "Global route: guides cleared on [clear_guides] nets"

# Find pin access
log_cmd pin_access

# Choose the nets of this pass
# The router gives clock nets no precedence. In slice run 13 it detoured the
# trunk round the engine, on M2 and M3 as well, like any signal net, and the
# routed tree spread from 551 to 2,031 ps. Routed first on an empty grid, the
# clock nets take the direct path on their layers. The signal nets are then
# routed around them, so the clock routes stay as they are.
set clock_nets 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    continue
  }
  set take [expr {$pass eq "trunk" ? [clock_trunk_net $net] : [clock_leaf_net $net]}]
  if {$take} {
    grt::add_net_to_route $net
    incr clock_nets
  }
}
puts "Global route: $clock_nets clock nets in the $pass pass"

# Hold the trunk to its layers
# Only trunk nets are routed in this pass, so the signal range may be the
# trunk's too. The floorplan's ranges are set again before the database is
# written.
set trunk_range "[lindex $::env(CLOCK_TRUNK_LAYERS) 0]-[lindex $::env(CLOCK_TRUNK_LAYERS) end]"
if {$pass eq "trunk"} {
  set_routing_layers -signal $trunk_range -clock $trunk_range
}

# A few tracks may be left over where the trunk crosses the power straps
# (top: one on M6 after 20 extra iterations); the detailed route resolves
# them, and the clock report below shows the result.
log_cmd global_route -congestion_iterations 20 -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_clock_$pass.rpt

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Report the clock so far
set_propagated_clock [all_clocks]
log_cmd estimate_parasitics -global_routing
set clock_report_slack 0
source $common_dir/clock_report.tcl

# Keep the clock routes for the detailed route
# The database holds this pass's guides only.
set stem [expr {$pass eq "leaf" ? "5_0_grt_leaf" : "5_0_grt_clock"}]
write_guides $::env(RESULTS_DIR)/route_clock_$pass.guide
orfs_write_db $::env(RESULTS_DIR)/$stem.odb
