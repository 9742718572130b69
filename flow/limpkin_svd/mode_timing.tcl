# limpkin_svd timing by sign-off mode

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(MODE_ODB)

# Read the constraints in the chosen mode
# The source SDC is read with SIGNOFF_MODE set, because the flow's own copy
# leaves scan_en and test_mode free.
set ::SIGNOFF_MODE $::env(TIMING_MODE)
if {![string match 3_* $::env(MODE_ODB)]} {
  set ::clock_tree_built 1
}
read_sdc $::env(TOP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source [file dirname [file normalize [info script]]]/../common/set_rc.tcl
estimate_parasitics -placement

# Report the worst path of each clock at each corner
foreach corner {slow fast} {
  foreach clock {clk_core clk_reg clk_fab} {
    foreach delay {max min} {
      set paths [find_timing_paths -path_group $clock -path_delay $delay -sort_by_slack \
        -group_path_count 1 -corner $corner]
      if {[llength $paths] == 0} {
        puts [format "Mode %-5s %-4s %-8s %-5s no constrained path" $::SIGNOFF_MODE $corner $clock $delay]
        continue
      }
      set path [lindex $paths 0]
      puts [format "Mode %-5s %-4s %-8s %-5s %8.1f ps  %s" $::SIGNOFF_MODE $corner $clock $delay \
        [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }
  }
}
report_checks -path_delay max -corner slow -group_path_count 3 -digits 1 \
  > $::env(REPORTS_DIR)/top_$::SIGNOFF_MODE\_setup.rpt
report_tns -digits 1
