# Slice global route, clock nets first

source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables grt
load_design 4_cts.odb 4_cts.sdc
set slice_dir [file dirname [file normalize [info script]]]
source $slice_dir/../common/clock_ndr.tcl
set block [ord::get_db_block]

# Find pin access
log_cmd pin_access

# Route the clock nets alone
# The router gives clock nets no precedence. In slice run 13 it detoured the
# trunk round the engine, on M2 and M3 as well, like any signal net, and the
# routed tree spread from 551 to 2,031 ps. Routed first on an empty grid, the
# clock nets take the direct path on their layers (M4 and M5 above the leaf
# buffers). The signal nets are then routed incrementally around them, so the
# clock routes stay as they are.
set clock_nets 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] eq "CLOCK"} {
    grt::add_net_to_route $net
    incr clock_nets
  }
}
puts "Global route: $clock_nets clock nets first"

log_cmd global_route -congestion_iterations 20 -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_clock.rpt

# Report the clock alone
set_propagated_clock [all_clocks]
log_cmd estimate_parasitics -global_routing
set clock_report_slack 0
source $slice_dir/clock_report.tcl

# Keep the clock routes for the signal pass
# The database holds the clock nets' guides. The signal pass reads them back,
# which gives the router every net and these routes as used capacity.
write_guides $::env(RESULTS_DIR)/route_clock.guide
orfs_write_db $::env(RESULTS_DIR)/5_0_grt_clock.odb
