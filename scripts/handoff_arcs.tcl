# Port arcs of limpkin_svd, from the routed database or from its model

set ::handoff_step handoff_arcs
source [file dirname [file normalize [info script]]]/handoff_common.tcl

set side [handoff_setting HANDOFF_SIDE]
set corner [handoff_setting HANDOFF_CORNER]
set output [handoff_setting HANDOFF_OUTPUT]
set load [handoff_setting HANDOFF_LOAD 10]
set sram_spread [handoff_setting HANDOFF_SRAM_SPREAD "0.90 1.10"]

# List the func-mode port groups and their clocks
# Scan ports and test controls are held or unused in func mode, and the
# resets have no clocked arc.
set groups {
  row_in   input  clk_core {row_valid row_data[*]}
  vec_in   input  clk_core {vec_ready}
  axi_in   input  clk_reg  {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}
  fab_in   input  clk_fab  {fab_in_valid fab_in_data[*]}
  row_out  output clk_core {row_ready}
  vec_out  output clk_core {vec_valid vec_data[*]}
  axi_out  output clk_reg  {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}
  fab_out  output clk_fab  {fab_out_valid fab_out_data[*]}
}

if {$side eq "database"} {
  # Load the routed block as sign-off does, without its port delays
  set database [handoff_setting HANDOFF_DATABASE]
  set spef [handoff_setting HANDOFF_SPEF]
  set sdc [handoff_setting HANDOFF_SDC]
  set slice_views [handoff_setting HANDOFF_SLICE_VIEWS]
  handoff_need $database database
  handoff_need $spef SPEF
  handoff_read_liberty [concat [handoff_kit_liberty $corner] $slice_views/svd_slice_$corner.lib]
  read_db $database
  read_spef $spef
  handoff_read_constraints $sdc func $corner {::sta::set_drive_cell_cmd set_input_delay set_output_delay set_load}
  handoff_model_derates $::aging {*}$sram_spread
  puts "handoff_arcs: routed database at $corner, aging $::aging, parasitics from $spef"

  # Record the clocks for the model's session
  set clocks {}
  foreach clock [all_clocks] {
    set port [lindex [get_full_name [get_property $clock sources]] 0]
    lappend clocks [list [get_name $clock] $port [get_property $clock period]]
  }
} elseif {$side eq "model"} {
  # Place the model in a wrapper of the block's own ports
  set model [handoff_setting HANDOFF_MODEL]
  set netlist [handoff_setting HANDOFF_NETLIST]
  set clock_file [handoff_setting HANDOFF_CLOCKS]
  handoff_need $model model
  handoff_need $netlist netlist
  handoff_need $clock_file "clock list"
  read_liberty $model

  # Take the port list and declarations up to the first wire
  set handle [open $netlist]
  set names {}
  set declarations {}
  set in_header 0
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*module\s+limpkin_svd\s*\(} $line]} {
      set in_header 1
    }
    if {!$in_header} {
      continue
    }
    if {[regexp {^\s*(wire|endmodule)\M} $line]} {
      break
    }
    if {[regexp {^\s*(input|output)\M} $line]} {
      lappend declarations [string trim $line]
      lappend names [lindex [regexp -all -inline {\w+} $line] end]
    }
  }
  close $handle
  if {![llength $names]} {
    handoff_fail "no limpkin_svd ports in $netlist"
  }
  set wrapper [file rootname $output]_wrapper.v
  set handle [open $wrapper w]
  puts $handle "module limpkin_svd_wrapper ([join $names {, }]);"
  foreach line $declarations {
    puts $handle "  $line"
  }
  set connections {}
  foreach name $names {
    lappend connections ".$name\($name\)"
  }
  puts $handle "  limpkin_svd u_model ([join $connections {, }]);"
  puts $handle "endmodule"
  close $handle
  read_verilog $wrapper
  link_design limpkin_svd_wrapper
  set handle [open $clock_file]
  set clocks [split [string trim [read $handle]] \n]
  close $handle
  foreach clock $clocks {
    lassign $clock name port period
    create_clock -name $name -period $period [get_ports $port]
  }
  set_propagated_clock [all_clocks]
  puts "handoff_arcs: model $model in $wrapper"
} else {
  handoff_fail "HANDOFF_SIDE must be database or model, not $side"
}

# Time every port against its clock alone
# Uncertainty stays with the integrator, and the model has none.
foreach from [all_clocks] {
  set_clock_uncertainty 0 $from
  foreach to [all_clocks] {
    set_clock_uncertainty -from $from -to $to 0
  }
}
set_load $load [all_outputs]
foreach {group direction clock ports} $groups {
  if {$direction eq "input"} {
    set_input_delay 0 -clock $clock [get_ports $ports]
  } else {
    set_output_delay 0 -clock $clock [get_ports $ports]
  }
}

# Measure each group's worst arc for each capture clock
# A setup or hold value is the one the model gives, data arrival against the
# capture clock's latency plus the check. A clock-to-output value is the
# arrival at the port from the launch edge.
set handle [open $output w]
foreach {group direction clock ports} $groups {
  set found 0
  if {$direction eq "input"} {
    foreach {check delay} {setup max hold min} {
      foreach path_end [find_timing_paths -from [get_ports $ports] -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
        set capture [get_name [$path_end target_clk]]
        set arrival [$path_end data_arrival_time]
        set latency [$path_end target_clk_delay]
        set margin [$path_end margin]
        if {$check eq "setup"} {
          set value [expr {$arrival - $latency + $margin}]
        } else {
          set value [expr {$latency - $arrival + $margin}]
        }
        puts $handle [format "%s %s %s %.3f" $check $group $capture [sta::time_sta_ui $value]]
        incr found
      }
    }
  } else {
    foreach path_end [find_timing_paths -to [get_ports $ports] -path_delay max -group_path_count 1 -endpoint_path_count 1] {
      set value [$path_end data_arrival_time]
      puts $handle [format "clock_to_output %s %s %.3f" $group $clock [sta::time_sta_ui $value]]
      incr found
    }
  }
  puts "handoff_arcs: $group, $found arcs"
}

# Read each clock's earliest and latest insertion delay
# The model gives them as clock tree paths, which no latency report of a
# session with the model reads, so they are taken from its text.
if {$side eq "model"} {
  set model_handle [open $model]
  set port ""
  while {[gets $model_handle line] >= 0} {
    if {[regexp {^\s*pin\("(\w+)"\)} $line -> name]} {
      set port $name
    } elseif {[regexp {timing_type\s*:\s*(min|max)_clock_tree_path} $line -> kind]} {
      set tree $kind
    } elseif {[info exists tree] && [regexp {^\s*values\("([-\d.]+)"\)} $line -> value]} {
      dict set trees $port $tree $value
      unset tree
    }
  }
  close $model_handle
}
foreach clock $clocks {
  lassign $clock name port period
  set early missing
  set late missing
  if {$side eq "database"} {
    sta::redirect_string_begin
    report_clock_latency -clock $name
    set report [sta::redirect_string_end]
    regexp {\n\s*(-?\d[\d.]*)\s+(-?\d[\d.]*)\s+latency\n} $report -> early late
  } elseif {[info exists trees]} {
    if {[dict exists $trees $port min]} {
      set early [dict get $trees $port min]
    }
    if {[dict exists $trees $port max]} {
      set late [dict get $trees $port max]
    }
  }
  foreach {kind value} [list insertion_min $early insertion_max $late] {
    if {$value eq "missing"} {
      puts $handle "$kind $name $name missing"
    } else {
      puts $handle [format "%s %s %s %.3f" $kind $name $name $value]
    }
  }
}
close $handle

if {$side eq "database"} {
  set handle [open [file rootname $output].clocks w]
  puts $handle [join $clocks \n]
  close $handle
}
puts "handoff_arcs: wrote $output"
