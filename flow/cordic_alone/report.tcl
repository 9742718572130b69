# Timing and cell report

# Report the worst setup path
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_worst_slack -max -digits 1
report_tns -digits 1

# Report the worst path of each stage
set registers [all_registers -cells]
foreach stage {1 2 3 4 5 6 7 8} {
  set endpoints {}
  foreach register $registers {
    if {[string first "g_stage\[$stage\]." [get_full_name $register]] == 0} {
      lappend endpoints [get_pins -of_objects $register -filter "direction == input && name == D"]
    }
  }
  set path [find_timing_paths -path_delay max -to $endpoints]
  set arrival [get_property [lindex [get_property $path points] end] arrival]
  puts [format "stage %d: %d endpoints, arrival %.1f ps, slack %.1f ps" $stage [llength $endpoints] \
          $arrival [get_property $path slack]]
}

# Report the worst input path
report_checks -path_delay max -from [delete_from_list [all_inputs] [get_ports clk]] -digits 1

# Count cells by threshold voltage
set counts [dict create L 0 R 0 SL 0 other 0]
foreach cell [get_cells -hierarchical *] {
  set master [get_property $cell ref_name]
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavor]} {
    dict incr counts $flavor
  } else {
    dict incr counts other
  }
}
set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL] + [dict get $counts other]}]
puts [format "cells %d: LVT %d, RVT %d, SLVT %d (%.1f%%), other %d" $total \
        [dict get $counts L] [dict get $counts R] [dict get $counts SL] \
        [expr {100.0 * [dict get $counts SL] / $total}] [dict get $counts other]]
