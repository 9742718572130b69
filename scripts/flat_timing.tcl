# Flat timing across the slices and the top

# Read the settings
set check_name flat_timing
source [file join [file dirname [file normalize [info script]]] check_common.tcl]

set flow_home [setting FLOW_HOME /opt/orfs/flow]
set platform $flow_home/platforms/asap7
set sdc [setting FLAT_SDC constraints/limpkin_svd.sdc]
set slices [setting FLAT_SLICE_INSTANCES "u_slice0 u_slice1 u_slice2 u_slice3"]
set corners [setting FLAT_CORNERS "slow typical fast"]
set modes [setting FLAT_MODES "func shift"]
set parasitics [setting FLAT_PARASITICS spef]
set clocks [setting FLAT_CLOCKS propagated]
set least_annotated [setting FLAT_ANNOTATED 0.99]
set work [setting FLAT_WORK build/flat_timing]
set tool [setting FLAT_TOOL sta]
need_file $sdc SDC

# Read the Liberty of one corner
proc read_corner {corner} {
  global platform
  set code [dict get {slow SS typical TT fast FF} $corner]
  foreach flavour {LVT RVT SLVT} {
    foreach name [list AO_${flavour}_${code}_nldm_211120.lib.gz INVBUF_${flavour}_${code}_nldm_220122.lib.gz \
                    OA_${flavour}_${code}_nldm_211120.lib.gz SIMPLE_${flavour}_${code}_nldm_211120.lib.gz \
                    SEQ_${flavour}_${code}_nldm_220123.lib] {
      set path $platform/lib/NLDM/asap7sc7p5t_$name
      need_file $path "$corner liberty"
      read_liberty $path
    }
  }
  # Read the SRAM's typical view, which the SDC derates at every corner
  set path $platform/lib/NLDM/fakeram_256x128.lib
  need_file $path "SRAM liberty"
  read_liberty $path
}

# Estimate one level's parasitics from placement
# This serves a dry run before the routed databases exist. The level's
# netlist and estimated SPEF are written and stand in for the final ones.
if {[info exists ::env(FLAT_ESTIMATE_DATABASE)]} {
  set database $::env(FLAT_ESTIMATE_DATABASE)
  set name $::env(FLAT_ESTIMATE_NAME)
  need_file $database database
  read_corner slow
  if {$name eq "limpkin_svd"} {
    set view [setting FLAT_VIEWS build/svd_slice/views]/svd_slice_slow.lib
    need_file $view "slice view"
    read_liberty $view
  }
  read_db $database
  source $platform/setRC.tcl
  estimate_parasitics -placement -spef_file $work/$name.spef
  write_verilog $work/$name.v
  puts "flat_timing: wrote $work/$name.v and $work/$name.spef"
  exit 0
}

# Time one mode at one corner
if {[info exists ::env(FLAT_CORNER)]} {
  set corner $::env(FLAT_CORNER)
  set mode $::env(FLAT_MODE)
  set top_netlist $::env(FLAT_TOP_NETLIST)
  set slice_netlist $::env(FLAT_SLICE_NETLIST)
  set top_spef $::env(FLAT_TOP_SPEF)
  set slice_spef $::env(FLAT_SLICE_SPEF)
  read_corner $corner

  # Link the hierarchy
  read_verilog $slice_netlist
  read_verilog $top_netlist
  link_design limpkin_svd
  foreach slice $slices {
    set cell [get_cells -quiet $slice]
    if {[llength $cell] != 1 || [get_property $cell ref_name] ne "svd_slice"} {
      fail "$slice is not an svd_slice instance in $top_netlist"
    }
  }

  # Read the constraints and parasitics
  set ::SIGNOFF_MODE $mode
  set ::SIGNOFF_ROLE $corner
  if {$clocks eq "propagated"} {
    set ::clock_tree_built 1
  }
  read_sdc $sdc
  read_spef $top_spef
  foreach slice $slices {
    read_spef -path $slice $slice_spef
  }
  if {$clocks eq "propagated"} {
    set_propagated_clock [all_clocks]
  }

  # Release the clock gates in shift
  set gates [release_scan_gates]
  puts "flat_timing: clock gates $gates released from SE at 1, $clocks clocks"

  # Measure the parasitic annotation
  # OpenSTA counts the drivers of nets without parasitics, and the share is
  # taken over the nets of the linked hierarchy.
  with_output_to_variable report {
    report_parasitic_annotation
  }
  if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated] ||
      ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
    puts $report
    fail "report_parasitic_annotation has no driver counts"
  }
  set nets [llength [get_nets -hierarchical -quiet *]]
  if {$nets == 0} {
    fail "the linked design has no nets"
  }
  set annotated [expr {1.0 - double($unannotated + $partial) / $nets}]
  puts [format "flat_timing: annotation %d nets, %d drivers unannotated, %d partly, %.2f%%" \
    $nets $unannotated $partial [expr {100 * $annotated}]]

  # Sum the slack by clock
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set figures {}
    foreach side {max min} {
      set paths [find_timing_paths -path_group $name -path_delay $side -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 0]
      set total 0.0
      foreach path $paths {
        set total [expr {$total + [get_property $path slack]}]
      }
      set worst [find_timing_paths -path_group $name -path_delay $side]
      set wns [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : "INF"}]
      lappend figures $wns $total
    }
    puts "flat_timing: result $mode $corner $name [join $figures { }] $annotated"
  }

  # Find the slack across each slice boundary
  # A path into a slice passes a leaf pin inside one of its inputs, and a path
  # out of it a leaf pin or port outside one of its outputs. The worst slack
  # at those pins is therefore that of the crossing paths. Clock inputs are
  # left out.
  foreach slice $slices {
    set into {}
    set out_of {}
    foreach boundary [get_pins -quiet $slice/*] {
      set direction [get_property $boundary direction]
      set loads {}
      set clock 0
      set iterator [$boundary connected_pin_iterator]
      while {[$iterator has_next]} {
        set pin [$iterator next]
        if {![$pin is_load] || !([$pin is_leaf] || [$pin is_top_level_port])} {
          continue
        }
        set inside [string match $slice/* [get_full_name $pin]]
        if {[sta::is_clock $pin]} {
          set clock 1
        }
        if {($direction eq "input" && $inside) || ($direction eq "output" && !$inside)} {
          lappend loads $pin
        }
      }
      $iterator finish
      if {$clock} {
        continue
      }
      if {$direction eq "input"} {
        lappend into {*}$loads
      } elseif {$direction eq "output"} {
        lappend out_of {*}$loads
      }
    }
    foreach side {into out_of} {
      set pins [set $side]
      if {![llength $pins]} {
        fail "no leaf pin on the [expr {$side eq "into" ? "inside of an input" : "outside of an output"}] of $slice"
      }
      set figures {}
      foreach property {slack_max slack_min} {
        set worst INF
        foreach pin $pins {
          set slack [get_property $pin $property]
          if {[string is double -strict $slack] && abs($slack) < 1e20 && ($worst eq "INF" || $slack < $worst)} {
            set worst $slack
          }
        }
        lappend figures $worst
      }
      puts "flat_timing: boundary $mode $corner $slice $side [join $figures { }] [llength $pins]"
    }
  }
  exit 0
}

# Prepare the inputs of every session
if {$parasitics eq "placement"} {
  set top_database [setting FLAT_TOP_DATABASE]
  set slice_database [setting FLAT_SLICE_DATABASE]
  file mkdir $work
  foreach database [list $top_database $slice_database] name {limpkin_svd svd_slice} {
    puts "flat_timing: estimating $name parasitics from the placement in $database"
    flush stdout
    set ::env(FLAT_ESTIMATE_DATABASE) $database
    set ::env(FLAT_ESTIMATE_NAME) $name
    if {[catch {exec [setting OPENROAD openroad] -no_splash -exit [info script] 2>@1} output]} {
      puts $output
      fail "estimating $name failed"
    }
  }
  unset ::env(FLAT_ESTIMATE_DATABASE)
  set ::env(FLAT_TOP_NETLIST) $work/limpkin_svd.v
  set ::env(FLAT_SLICE_NETLIST) $work/svd_slice.v
  set ::env(FLAT_TOP_SPEF) $work/limpkin_svd.spef
  set ::env(FLAT_SLICE_SPEF) $work/svd_slice.spef
  puts "flat_timing: DRY RUN with parasitics estimated from placement, not the sign-off configuration"
} elseif {$parasitics ne "spef"} {
  fail "FLAT_PARASITICS is $parasitics, expected spef or placement"
}
if {$clocks ni {propagated ideal} || ($clocks eq "ideal" && $parasitics ne "placement")} {
  fail "FLAT_CLOCKS is $clocks, expected propagated, or ideal in a dry run"
}
foreach name {FLAT_TOP_NETLIST FLAT_SLICE_NETLIST FLAT_TOP_SPEF FLAT_SLICE_SPEF} what {
  "top netlist" "slice netlist" "top SPEF" "slice SPEF"
} {
  need_file [setting $name] $what
  puts "flat_timing: $what [setting $name]"
}

# Run one session for each mode and corner
# The SDC sets the aging derate from the corner's role, so each corner is
# timed alone, as in sign-off. FLAT_JOBS sessions run side by side, each with
# its own log in the work folder.
set jobs [setting FLAT_JOBS 3]

proc stop_sessions {running} {
  foreach session $running {
    foreach process [pid [lindex $session 0]] {
      catch {exec kill $process}
    }
  }
}

file mkdir $work
set waiting {}
foreach mode $modes {
  foreach corner $corners {
    lappend waiting [list $mode $corner]
  }
}
set sessions $waiting
set running {}
set session_rows {}
set boundary_rows {}
set failed 0
while {[llength $waiting] > 0 || [llength $running] > 0} {
  while {[llength $running] < $jobs && [llength $waiting] > 0} {
    lassign [lindex $waiting 0] mode corner
    set waiting [lrange $waiting 1 end]
    set log $work/session_${mode}_$corner.log
    set ::env(FLAT_MODE) $mode
    set ::env(FLAT_CORNER) $corner
    puts "flat_timing: timing $mode at $corner ($log)"
    flush stdout
    lappend running [list [open "|$tool -no_splash -exit [info script] >& $log" w] $mode $corner $log]
  }

  # Wait for the oldest session
  lassign [lindex $running 0] channel mode corner log
  set running [lrange $running 1 end]
  set status [catch {close $channel}]
  set handle [open $log]
  set output [read $handle]
  close $handle
  if {$status} {
    puts $output
    stop_sessions $running
    fail "the $mode $corner session failed"
  }
  set found 0
  set crossings 0
  foreach line [split $output "\n"] {
    if {[regexp {^flat_timing: result (.*)$} $line -> fields]} {
      dict lappend session_rows "$mode $corner" $fields
      incr found
    } elseif {[regexp {^flat_timing: boundary (.*)$} $line -> fields]} {
      dict lappend boundary_rows "$mode $corner" $fields
      incr crossings
    } elseif {[regexp {^flat_timing: (annotation|clock gates)} $line]} {
      puts "  $mode $corner [string range $line 13 end]"
    }
  }
  if {$found == 0} {
    puts $output
    stop_sessions $running
    fail "the $mode $corner session reported no clock"
  }
  if {$crossings != 2 * [llength $slices]} {
    puts $output
    stop_sessions $running
    fail "the $mode $corner session reported $crossings slice boundaries, expected [expr {2 * [llength $slices]}]"
  }
  puts "flat_timing: $mode at $corner done"
  flush stdout
}
set results {}
foreach session $sessions {
  lappend results {*}[dict get $session_rows [join $session]]
}

# Judge the clocks
# Setup is judged at the slow corner and hold at slow and fast, as in
# sign-off. The typical corner is reported only.
puts [format "%-6s %-8s %-9s %11s %13s %11s %13s" mode corner clock "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
foreach row $results {
  lassign $row mode corner clock setup_wns setup_tns hold_wns hold_tns annotated
  set marks ""
  if {$annotated < $least_annotated} {
    set marks " annotation [format %.2f%% [expr {100 * $annotated}]]"
    set failed 1
  }
  if {$corner eq "slow" && $setup_wns ne "INF" && $setup_wns < 0} {
    append marks " setup"
    set failed 1
  }
  if {$corner in {slow fast} && $hold_wns ne "INF" && $hold_wns < 0} {
    append marks " hold"
    set failed 1
  }
  puts [format "%-6s %-8s %-9s %11s %13.1f %11s %13.1f%s" $mode $corner $clock \
    [expr {$setup_wns eq "INF" ? "-" : [format %.1f $setup_wns]}] $setup_tns \
    [expr {$hold_wns eq "INF" ? "-" : [format %.1f $hold_wns]}] $hold_tns \
    [expr {$marks eq "" ? "" : "  FAIL:$marks"}]]
}

# Judge the slice boundaries
# The same corners are judged. A boundary without a timed path at a judged
# corner fails, because every slice has clocked inputs and outputs.
puts [format "%-6s %-8s %-9s %-7s %6s %11s %11s" mode corner slice side pins "setup WNS" "hold WNS"]
foreach session $sessions {
  foreach row [dict get $boundary_rows [join $session]] {
    lassign $row mode corner slice side setup hold pins
    set marks ""
    if {$corner eq "slow" && ($setup eq "INF" || $setup < 0)} {
      append marks [expr {$setup eq "INF" ? " no setup path" : " setup"}]
      set failed 1
    }
    if {$corner in {slow fast} && ($hold eq "INF" || $hold < 0)} {
      append marks [expr {$hold eq "INF" ? " no hold path" : " hold"}]
      set failed 1
    }
    puts [format "%-6s %-8s %-9s %-7s %6d %11s %11s%s" $mode $corner $slice [string map {_ " "} $side] $pins \
      [expr {$setup eq "INF" ? "-" : [format %.1f $setup]}] [expr {$hold eq "INF" ? "-" : [format %.1f $hold]}] \
      [expr {$marks eq "" ? "" : "  FAIL:$marks"}]]
  }
}
puts "flat_timing: slack in ps"
if {$parasitics eq "placement"} {
  puts "flat_timing: DRY RUN with parasitics estimated from placement and $clocks clocks, not the sign-off configuration"
}
puts [expr {$failed ? "FLAT_TIMING FAIL" : "FLAT_TIMING PASS"}]
exit $failed
