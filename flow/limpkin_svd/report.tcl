# limpkin_svd placement report

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
set reports $::env(REPORTS_DIR)

# Report slack by clock at the slow corner
proc slack_by_clock {stage} {
  foreach clock {clk_core clk_reg clk_fab} {
    set paths [find_timing_paths -path_group $clock -sort_by_slack -group_path_count 1 -corner slow]
    if {[llength $paths] == 0} {
      puts [format "Slack %-6s %-8s no constrained path" $stage $clock]
      continue
    }
    set path [lindex $paths 0]
    puts [format "Slack %-6s %-8s setup %8.1f ps  %s" $stage $clock [get_property $path slack] \
      [get_full_name [get_property $path endpoint]]]
  }
  report_tns -digits 1
}

estimate_parasitics -placement
slack_by_clock placed
report_checks -path_delay max -corner slow -group_path_count 3 -digits 1 > $reports/top_place_setup.rpt

# Route globally and keep the guides for the channel summary
source $::env(FASTROUTE_TCL)
global_route -congestion_report_file $reports/top_congestion.rpt -allow_congestion -verbose
write_guides $reports/top_route.guide
estimate_parasitics -global_routing
slack_by_clock routed
report_checks -path_delay max -corner slow -group_path_count 3 -digits 1 > $reports/top_grt_setup.rpt

# Summarize the fabric channel
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bottoms {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "svd_slice"} {
    lappend bottoms [expr {double([[$inst getBBox] yMin]) / $dbu}]
    set slice_height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
  }
}
set bottoms [lsort -real -unique $bottoms]
set channel_low [expr {[lindex $bottoms 0] + $slice_height}]
set channel_high [lindex $bottoms 1]
set die [$block getDieArea]
puts [exec $::env(PYTHON_EXE) [file dirname [info script]]/channel.py $reports/top_route.guide \
  [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}] $channel_low $channel_high]
