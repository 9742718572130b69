# Global route of the signal nets around the routed clock (both levels)


# Load the clock-routed database
# SIGNAL_ROUTE_ODB can name another start, such as the repaired netlist
# (5_1_grt_repaired.odb).
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables grt
set start_odb [expr {[env_var_exists_and_non_empty SIGNAL_ROUTE_ODB] ? $::env(SIGNAL_ROUTE_ODB) : "5_0_clock_route.odb"}]
load_design $start_odb 4_cts.sdc
# Apply the route layer adjustment (GRT_LAYERS_TCL)
if {[env_var_exists_and_non_empty GRT_LAYERS_TCL]} {
  puts "Global route: layer adjustments of $::env(GRT_LAYERS_TCL)"
  source $::env(GRT_LAYERS_TCL)
}
set common_dir [file dirname [file normalize [info script]]]
set block [ord::get_db_block]

# Clear earlier guides
# The router routes every net without wires, and the detailed router every
# net with guides.
source $common_dir/guides.tcl
puts "Signal route: from $start_odb, guides cleared on [clear_guides] nets"

# Route the signal nets
# The clock nets are routed in detail already. The router counts their wires
# as used tracks, and the detailed route keeps them.
log_cmd global_route {*}$::env(GLOBAL_ROUTE_ARGS) \
  -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt

# Report clock and slack
set_propagated_clock [all_clocks]
log_cmd estimate_parasitics -global_routing
source $common_dir/clock_report.tcl

# Repair on the global route if GRT_REPAIR is 1
if {[env_var_equals GRT_REPAIR 1] && $start_odb eq "5_0_clock_route.odb"} {
  orfs_write_db $::env(RESULTS_DIR)/5_1_grt_signal.odb
  source $common_dir/grt_repair.tcl
  set clock_report_slack 0
  source $common_dir/clock_report.tcl
}

report_metrics 5 "global route"
write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
