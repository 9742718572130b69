# Slice clock nets, detailed route

source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables route
load_design 5_0_grt_clock.odb 4_cts.sdc

# Route the clock nets in detail
# Only the clock nets have guides here, so the router lays only their wires.
# The signal route that follows treats these wires as used tracks and keeps
# them.
set_thread_count $::env(NUM_CORES)
log_cmd detailed_route -output_drc $::env(REPORTS_DIR)/5_0_clock_route_drc.rpt \
  -droute_end_iter 20 -verbose 1

# Count the routed clock nets
set routed 0
set clock_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK" && ![$net isSpecial]} {
    incr clock_nets
    if {[$net getWire] ne "NULL"} {
      incr routed
    }
  }
}
puts "Clock route: $routed of $clock_nets clock nets have wires"
if {$routed != $clock_nets} {
  error "clock_route.tcl: [expr {$clock_nets - $routed}] clock nets are left without wires"
}
orfs_write_db $::env(RESULTS_DIR)/5_0_clock_route.odb
