# Slice placement report

source $::env(SCRIPTS_DIR)/load.tcl
set tree_built [expr {![string match 3_* $::env(REPORT_ODB)]}]
load_design $::env(REPORT_ODB) [expr {$tree_built ? "4_cts.sdc" : "3_place.sdc"}]

# Propagate the clocks of a built tree
if {$tree_built} {
  set_propagated_clock [all_clocks]
  source [file dirname [file normalize [info script]]]/../common/set_rc.tcl
}
estimate_parasitics -placement

# Summarize setup and hold
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
set slow_wns [expr {1e12 * [sta::worst_slack_scene $slow max]}]
set slow_tns [expr {1e9 * [sta::total_negative_slack_scene_cmd $slow max]}]
set hold_slow [expr {1e12 * [sta::worst_slack_scene $slow min]}]
set hold_fast [expr {1e12 * [sta::worst_slack_scene $fast min]}]
puts [format "Report: setup WNS %.1f ps, TNS %.2f ns at slow" $slow_wns $slow_tns]
puts [format "Report: hold WNS %.1f ps at slow, %.1f ps at fast" $hold_slow $hold_fast]
report_design_area
if {$tree_built} {
  report_clock_skew -setup -scenes slow -digits 1
  report_clock_skew -hold -scenes fast -digits 1
}
report_check_types -max_slew -max_capacitance -violators

# List the worst setup paths
report_checks -scenes slow -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 > $::env(REPORTS_DIR)/slice_setup_paths.rpt
report_checks -scenes slow -path_delay max -group_path_count 40 -endpoint_path_count 1 \
  -format end > $::env(REPORTS_DIR)/slice_setup_ends.rpt
puts "Report: paths in $::env(REPORTS_DIR)/slice_setup_paths.rpt"

# Report the worst endpoint of each unit
set groups {
  rotation   {u_givens.g_rot*.u_rot.g_stage*}
  vectoring  {u_givens.u_vec.g_stage*}
  slots      {g_slot*.u_bank.*}
  entry_ram  {u_entry_ram.*}
  dispatch   {u_dispatch.*}
}
foreach {label pattern} $groups {
  set pins [get_pins -quiet $pattern/D]
  if {[llength $pins] == 0} {
    error "report: no register D pins match $pattern"
  }
  puts "Report: worst endpoint of $label ([llength $pins] pins)"
  report_checks -scenes slow -path_delay max -from [all_registers -clock_pins] -to $pins \
    -group_path_count 1 -format end
}

# Write the netlist for the Vt count
write_verilog $::env(RESULTS_DIR)/3_place.v
