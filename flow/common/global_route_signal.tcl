# Global route of the signal nets around the routed clock (both levels)

source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables grt
load_design 5_0_clock_route.odb 4_cts.sdc
set common_dir [file dirname [file normalize [info script]]]
set block [ord::get_db_block]

# Route the signal nets
# The clock nets are routed in detail already. The router counts their wires
# as used tracks, and the detailed route keeps them.
log_cmd global_route {*}$::env(GLOBAL_ROUTE_ARGS) \
  -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt

# Clock and slack on the global route's parasitics
set_propagated_clock [all_clocks]
log_cmd estimate_parasitics -global_routing
source $common_dir/clock_report.tcl

# Repair on these parasitics and route the changed nets again (slice)
if {[env_var_equals GRT_REPAIR 1]} {
  orfs_write_db $::env(RESULTS_DIR)/5_1_grt_signal.odb
  source $common_dir/grt_repair.tcl
  set clock_report_slack 0
  source $common_dir/clock_report.tcl
}

report_metrics 5 "global route"
write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
