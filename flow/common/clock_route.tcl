# Clock nets, detailed route (both levels)

source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables route
set pass $::env(CLOCK_ROUTE_PASS)
if {$pass ni {trunk leaf}} {
  error "clock_route.tcl: CLOCK_ROUTE_PASS must be trunk or leaf, not $pass"
}
load_design [expr {$pass eq "leaf" ? "5_0_grt_leaf.odb" : "5_0_grt_clock.odb"}] 4_cts.sdc
source [file dirname [file normalize [info script]]]/clock_nets.tcl

# Route the clock nets in detail
# Only the nets of this pass have guides here, so the router lays only their
# wires and keeps the wires of earlier passes. The signal route that follows
# treats these wires as used tracks and keeps them.
set_thread_count $::env(NUM_CORES)
log_cmd detailed_route -output_drc $::env(REPORTS_DIR)/5_0_clock_route_$pass.rpt \
  -droute_end_iter 20 -verbose 1

# Check the clock nets for wires
set routed 0
set clock_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {$pass eq "trunk" ? [clock_trunk_net $net] : [$net getSigType] eq "CLOCK" && ![$net isSpecial]} {
    incr clock_nets
    if {[$net getWire] ne "NULL"} {
      incr routed
    }
  }
}
puts "Clock route: $routed of $clock_nets clock nets have wires after the $pass pass"
if {$routed != $clock_nets} {
  error "clock_route.tcl: [expr {$clock_nets - $routed}] clock nets are left without wires"
}
# Write the result for the next pass or the signal route
orfs_write_db $::env(RESULTS_DIR)/[expr {$pass eq "trunk" ? "5_0_trunk_route.odb" : "5_0_clock_route.odb"}]
