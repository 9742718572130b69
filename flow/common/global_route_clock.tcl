# Global route, clock nets first (both levels)

# Load the start of this pass
# The trunk pass starts from CLOCK_FIRST_ODB (4_cts.odb, or the top's
# repaired global route) and the leaf pass from 5_0_trunk_route.odb.
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables grt
set pass $::env(CLOCK_ROUTE_PASS)
if {$pass ni {trunk leaf}} {
  error "global_route_clock.tcl: CLOCK_ROUTE_PASS must be trunk or leaf, not $pass"
}
set start [expr {$pass eq "leaf" ? "5_0_trunk_route.odb" : $::env(CLOCK_FIRST_ODB)}]
load_design $start 4_cts.sdc
# Apply the route layer adjustment (GRT_LAYERS_TCL)
if {[env_var_exists_and_non_empty GRT_LAYERS_TCL]} {
  puts "Global route: layer adjustments of $::env(GRT_LAYERS_TCL)"
  source $::env(GRT_LAYERS_TCL)
}
set common_dir [file dirname [file normalize [info script]]]
source $common_dir/clock_ndr.tcl
source $common_dir/clock_nets.tcl
set block [ord::get_db_block]

# Clear earlier guides
# The top starts from its repaired global route, whose guides cover every
# net, and the leaf pass from the trunk pass. The detailed clock route that
# follows must see the guides of this pass alone.
source $common_dir/guides.tcl
puts "Global route: guides cleared on [clear_guides] nets"

# Find pin access
log_cmd pin_access

# Choose the nets of this pass
# The clock nets are routed first on an empty grid, because the router gives
# them no precedence over signal nets. Routed among them, the trunk detoured
# round the engine and the routed tree spread from 551 to 2,031 ps
# (runs/slice_13.rst). The signal nets are later routed around the clock.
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
# The router keeps a clock net on the clock layers only when no register
# clock pin is among its loads, and a clock gate's clock pin counts as one.
# The trunk is therefore routed alone, with the signal range set to the trunk
# layers (runs/top_trunk.rst). The floorplan ranges are set again before the
# database is written.
set trunk_range "[lindex $::env(CLOCK_TRUNK_LAYERS) 0]-[lindex $::env(CLOCK_TRUNK_LAYERS) end]"
if {$pass eq "trunk"} {
  set_routing_layers -signal $trunk_range -clock $trunk_range
}

# Route the pass globally
# Some overflow can remain where the trunk crosses the power straps. The
# detailed route resolves it, and the clock report shows the result.
log_cmd global_route -congestion_iterations 20 -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_clock_$pass.rpt

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Report the clock so far
set_propagated_clock [all_clocks]
log_cmd estimate_parasitics -global_routing
set clock_report_slack 0
source $common_dir/clock_report.tcl

# Write this pass's guides and database
set stem [expr {$pass eq "leaf" ? "5_0_grt_leaf" : "5_0_grt_clock"}]
write_guides $::env(RESULTS_DIR)/route_clock_$pass.guide
orfs_write_db $::env(RESULTS_DIR)/$stem.odb
