# svd_slice ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [file normalize [info script]]] ../common/eco_repair.tcl]
set nets_file $::env(RESULTS_DIR)/eco_nets.txt
set access_file $::env(RESULTS_DIR)/eco_access_nets.txt

# Repair and routing run in three sessions (ECO_STEP repair, route for the
# global route of the released nets, then detail). On
# slice ECO 13 the repair held 6.5 GB, while the detailed router, which works
# over the whole routed slice however few nets were released, held 35 GB a
# fifth of the way through its first pass. The repaired database is written
# first, so that it can be judged before the router is started.
#
# The three steps make a round, and the rounds repeat (ECO_ROUND 1, 2 and so
# on; flow/svd_slice/Makefile, target eco). The first repairs the routed
# slice on its final report's extraction. Each later one extracts the ECO's
# own route first and repairs only what that route left over a limit or
# failing, because a round's route detours some of the nets it makes: on the
# top's run 12 the first round's 9,603 rerouted nets left 631 pins over the
# slew limit (runs/top_12.rst). A later round that finds nothing to repair
# writes eco_clean and ends the rounds.
set round [expr {[env_var_exists_and_non_empty ECO_ROUND] ? $::env(ECO_ROUND) : 1}]

# Nets in a detailed route's violations
# Returns the number of violations and the signal and clock nets named in
# them (supply nets left out).
proc eco_violation_nets {drc_report} {
  if {![file readable $drc_report]} {
    error "eco: no detailed-route report $drc_report"
  }
  set block [ord::get_db_block]
  set in [open $drc_report]
  set violations 0
  set nets [dict create]
  foreach line [split [read $in] "\n"] {
    if {[string match "violation type:*" $line]} {
      incr violations
    } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source [regexp -all -inline {\S+} $sources] {
        if {![string match net:* $source]} {
          continue
        }
        set net_name [string range $source 4 end]
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
          set net [$block findNet [string map {\\ ""} $net_name]]
        }
        if {$net eq "NULL"} {
          error "eco: net $net_name of $drc_report is not in the database"
        }
        if {[$net getSigType] ni {POWER GROUND}} {
          dict set nets [$net getName] 1
        }
      }
    }
  }
  close $in
  return [list $violations [dict keys $nets]]
}

# HB4 delay cells ahead of register inputs that still fail hold
# The endpoints are read first and their pins after: a slack query on a pin
# can start a new search that frees the path ends of the first.
proc eco_hold_leftovers {setup_floor} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set added 0
  set refused [dict create]
  for {set pass 1} {$pass <= 4} {incr pass} {
    set ends {}
    foreach path_end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000 \
                        -endpoint_path_count 1 -sort_by_slack] {
      lappend ends [get_full_name [get_property $path_end endpoint]]
    }
    set inserted 0
    foreach name $ends {
      if {[dict exists $refused $name]} {
        continue
      }
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        dict set refused $name "an output port"
        continue
      }
      set setup [get_property $pin slack_max]
      if {$setup < $setup_floor} {
        dict set refused $name [format "setup slack %.1f ps" $setup]
        continue
      }
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      if {!$found} {
        dict set refused $name "no pin shape"
        continue
      }
      insert_buffer -buffer_cell HB4xp67_ASAP7_75t_R -load_pins $pin \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name ${::eco_hold_prefix}$::eco_hold_index -net_name ${::eco_hold_prefix}net_$::eco_hold_index
      incr ::eco_hold_index
      incr inserted
    }
    puts "eco: leftover hold, pass $pass: [llength $ends] endpoints failing, $inserted HB4 added"
    incr added $inserted
    if {$inserted == 0} {
      break
    }
  }
  dict for {name reason} $refused {
    puts "eco: leftover hold at $name not mended: $reason"
  }
  return $added
}
set ::eco_hold_index 0
set ::eco_hold_prefix eco_hold_r${round}_

# Resume after a stop
# A round of the slice takes about two hours (repair, a global route of 40
# congestion passes, a detailed route over the whole slice), and a stop
# inside the ECO would otherwise run every finished round again, since the
# target copies the routed database afresh. Each step that ends keeps its
# results under the round's name (6_eco_repair_r1.odb and so on) with a
# marker that holds the hash of the routed database and of the ECO's
# scripts. A step whose marker holds the same hash puts its kept results
# back in place and ends; any other hash runs it. A step cut by a stop
# writes no marker.
set ::eco_dir [file dirname [file normalize [info script]]]
set ::eco_outputs [dict create \
  repair {6_eco_repair.odb eco_nets.txt} \
  route {6_eco_grt.odb} \
  detail {6_1_fill.odb 6_1_fill.sdc eco_route_drc.rpt}]

proc eco_resume_key {} {
  set paths [list $::env(RESULTS_DIR)/6_final.odb $::eco_dir/eco.tcl \
    $::eco_dir/../common/eco_repair.tcl $::eco_dir/../common/guides.tcl]
  foreach path $paths {
    if {![file readable $path]} {
      error "eco: cannot read $path for the resume key"
    }
  }
  set sums [exec md5sum {*}$paths]
  return [lindex [exec md5sum << [regsub -all -line {\s+\S+$} $sums ""]] 0]
}

proc eco_kept {step round name} {
  return $::env(RESULTS_DIR)/[file rootname $name]_r$round[file extension $name]
}

proc eco_marker {step round} {
  return $::env(RESULTS_DIR)/eco_done_r${round}_$step
}

# Keep a finished step's results; "clean" marks a round that found nothing
proc eco_keep {step round {state done}} {
  if {$state eq "done"} {
    foreach name [dict get $::eco_outputs $step] {
      file copy -force $::env(RESULTS_DIR)/$name [eco_kept $step $round $name]
    }
  }
  set out [open [eco_marker $step $round] w]
  puts $out "[eco_resume_key] $state"
  close $out
}

# Put a finished step's results back and end, when its marker holds this
# run's hash
proc eco_resume {step round} {
  set marker [eco_marker $step $round]
  if {![file exists $marker]} {
    return
  }
  set in [open $marker]
  lassign [split [string trim [read $in]]] key state
  close $in
  if {$key ne [eco_resume_key]} {
    puts "eco: $marker is from another routed database or script; the step runs"
    file delete $marker
    return
  }
  if {$step eq "repair"} {
    file delete $::env(RESULTS_DIR)/eco_access_nets.txt $::env(RESULTS_DIR)/eco_clean
  }
  if {$state eq "clean"} {
    set out [open $::env(RESULTS_DIR)/eco_clean w]
    puts $out "round $round"
    close $out
  } else {
    foreach name [dict get $::eco_outputs $step] {
      set kept [eco_kept $step $round $name]
      if {![file readable $kept]} {
        error "eco: $marker stands but $kept is missing"
      }
      file copy -force $kept $::env(RESULTS_DIR)/$name
    }
  }
  puts "eco: round $round, step $step finished earlier on the same routed database ($state); its results are put back"
  exit 0
}
eco_resume $::env(ECO_STEP) $round
if {$::env(ECO_STEP) eq "repair"} {
  file delete $access_file $::env(RESULTS_DIR)/eco_clean
  if {$round == 1} {
    load_design 6_final.odb 6_final.sdc
    set spef $::env(RESULTS_DIR)/6_final.spef
  } else {
    load_design 6_1_fill.odb 6_final.sdc
    set spef $::env(RESULTS_DIR)/6_eco_round[expr {$round - 1}].spef
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
  }
  set_propagated_clock [all_clocks]
  set_dont_use $::env(DONT_USE_CELLS)
  eco_open

  # Read the extraction for each corner
  # Read once, without a corner, the SPEF left fast-corner hold 6 ps away
  # from sign-off's. ASAP7 has one set of extraction rules, so both corners
  # read the same file, as sign-off does. The placement estimate goes first:
  # nets that the repair makes or changes lose their extracted values and
  # fall back to it.
  estimate_parasitics -placement
  eco_figures "placement estimate"
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  eco_figures "round $round, extracted"

  # Nets in the detailed route's remaining violations
  # Each round routes again, with the repair's nets, every signal and clock
  # net that the last detailed route left in a violation, so that the ECO's
  # route can move both nets of a short: the first round those of the routed
  # slice (5_route_drc.rpt of the routed variant), a later one those of the
  # round before (its report, kept with its results). Slice run 16's route
  # kept some 200 after 10 passes, nearly all shorts on M2 between a signal
  # net and a leaf clock net; slice run 17's 53 after 30, 40 of them such
  # shorts. A round is clean only with no violation left as well.
  if {$round == 1} {
    regsub {_eco$} $::env(FLOW_VARIANT) {} routed_variant
    set drc_report [file dirname $::env(REPORTS_DIR)]/$routed_variant/5_route_drc.rpt
  } else {
    set drc_report [eco_kept detail [expr {$round - 1}] eco_route_drc.rpt]
  }
  lassign [eco_violation_nets $drc_report] violations violation_nets
  puts "eco: $violations violations left by the last detailed route ($drc_report), on [llength $violation_nets] nets"
  set misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
                    + [sta::endpoint_violation_count max] + [sta::endpoint_violation_count min] \
                    + $violations}]
  if {$round > 1 && $misses == 0} {
    puts "eco: round $round finds nothing to repair"
    set out [open $::env(RESULTS_DIR)/eco_clean w]
    puts $out "round $round"
    close $out
    eco_keep repair $round clean
    exit 0
  }
  # Margins: the first round's cover the routed wire of new and changed
  # nets (below); a later round touches few nets, and its margins are the
  # top ECO's later rounds'.
  set slew_margin [expr {$round == 1 ? 30 : 15}]
  set cap_margin [expr {$round == 1 ? 25 : 15}]

  # Repair slew and capacitance
  # The margins cover the routed wire of new and changed nets, which only
  # the placement estimate knows. On slice run 13, of the pins whose
  # estimate lay between 60 and 70 ps, 5.1% were over the 100 ps limit once
  # routed, between 50 and 60 ps 2.2%, and under 50 ps less than 1%. Above
  # 70 ps the share rises to 17.5% and more, because of detours through the
  # engine. The slew margin of 30% keeps new nets below 70 ps. Routed wire
  # ran 31% over the tree's estimate (1,326,934 against 1,011,000 um), which
  # sets the capacitance margin.
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin -verbose
  eco_figures "after repair_design"

  # Repair setup
  # Each move releases the nets on the cell's pins for routing again, so the
  # repair stops after 2,000 moves. A routed slice that needs more has a
  # clock tree or placement to rebuild, not an ECO.
  repair_timing -setup -setup_margin 0 -repair_tns 100 -max_iterations 2000 -verbose
  eco_figures "after setup repair"

  # Repair hold, with the HB delay cells
  # The hold cells' own nets keep the placement estimate. Routing them cost
  # 5 ps on the top (top run 9), and flat timing reads hold inside a slice 4
  # to 6 ps worse than the slice alone, so hold is repaired to 12 ps. At most
  # 1% of the cells (about 1,700) may be added, for the same reason as the
  # cap on setup moves. At the cap the repair stops with RSZ-0060, and the
  # ECO goes on with the cells placed so far, so that the round can be judged.
  unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
  if {[catch {repair_timing -hold -hold_margin 12 -max_buffer_percent 1 -verbose} message]} {
    if {![string match *RSZ-0060* $message]} {
      error $message
    }
    puts "eco: hold repair stopped at its cap ($message)"
  }
  eco_figures "after hold repair"

  # Hold endpoints that the repair left
  # repair_timing -hold can leave a few endpoints it cannot mend (RSZ-0064:
  # slice run 17's tree step left u_dispatch.prefetch_tone[8] SI at -53.1 ps
  # through its last 13,000 iterations), or stop at its cap (RSZ-0060, one
  # endpoint left on slice run 16's first round). Each register input that
  # still fails gets an HB4 delay cell of its own beside its register, in up
  # to four passes, while the pin's setup slack exceeds 200 ps (an HB4 with
  # its wire takes about 80 ps at SS).
  eco_hold_leftovers 200
  eco_figures "after the leftover hold cells"

  # Legalize the changed cells
  set changed [eco_changed]
  eco_place $changed
  eco_figures "after eco_place"

  # Choose the nets to route again
  # eco_route would release every net on a changed cell's pins. A hold cell
  # ahead of a register's scan input then releases the register's clock net
  # too, and a Vt swap every net of the cell: on slice run 13 that came to
  # 1,664 clock nets among the nets of 31,130 changed cells. A cell that is
  # new, moved or resized to another layout releases all its nets. A cell
  # that kept its layout (a Vt swap) releases only the nets of pins that
  # changed net, old and new.
  set db [ord::get_db]
  set release [dict create]
  set whole_cells 0
  foreach inst $changed {
    set name [$inst getName]
    set old_nets {}
    set whole 1
    if {[dict exists $::eco_masters $name]} {
      set old [dict get $::eco_masters $name]
      set old_master [$db findMaster [lindex $old 0]]
      foreach mterm [$old_master getMTerms] net_name [lrange $old 4 end] {
        dict set old_nets [$mterm getName] $net_name
      }
      set whole [expr {[lrange $old 1 3] ne [list {*}[$inst getLocation] [$inst getOrient]]
                       || ![same_layout $old_master [$inst getMaster]]}]
    }
    incr whole_cells $whole
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
      set pin_name [[$iterm getMTerm] getName]
      set old_name [expr {[dict exists $old_nets $pin_name] ? [dict get $old_nets $pin_name] : ""}]
      if {$whole || $net_name ne $old_name} {
        dict set release $net_name 1
        dict set release $old_name 1
      }
    }
  }
  # Nets in the last detailed route's violations (above)
  set added 0
  foreach net_name $violation_nets {
    if {![dict exists $release $net_name]} {
      dict set release $net_name 1
      incr added
    }
  }
  puts "eco: $added more nets of the detailed route's violations to route again"

  set out [open $nets_file w]
  set count 0
  set clock_nets 0
  dict for {net_name _} $release {
    set net [[ord::get_db_block] findNet $net_name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    puts $out $net_name
    incr count
    incr clock_nets [expr {[$net getSigType] eq "CLOCK"}]
  }
  close $out
  puts "eco: [llength $changed] cells changed, $whole_cells of them new, moved or of another layout"
  puts "eco: $count nets to route again, $clock_nets of them clock nets"
  orfs_write_db $::env(RESULTS_DIR)/6_eco_repair.odb
  eco_keep repair $round
} elseif {$::env(ECO_STEP) eq "route"} {
  load_design 6_eco_repair.odb 6_final.sdc
  set block [ord::get_db_block]
  source [file join [file dirname [file normalize [info script]]] ../common/guides.tcl]

  # Nets to route again: those the repair released, and the nets of each pin
  # that an earlier detailed route of this ECO found without access
  # (eco_access_nets.txt, written by the detail step)
  set released [dict create]
  foreach path [list $nets_file $access_file] {
    if {![file exists $path]} {
      continue
    }
    set in [open $path]
    foreach net_name [split [string trim [read $in]] "\n"] {
      if {$net_name ne ""} {
        dict set released $net_name 1
      }
    }
    close $in
  }

  # Only the released nets get guides and lose their wires. The detailed
  # router routes every net with guides and keeps a net with wires and no
  # guides as it is, so the rest of the slice keeps its route.
  puts "eco: guides cleared on [clear_guides] nets"
  dict for {net_name _} $released {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      error "eco: no net $net_name in the repaired database"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [dict size $released] nets released"

  # The global router routes only the nets without wires, around the wires of
  # all others, which it counts as used tracks. With its congestion passes
  # capped at 5, slice run 16's first round left 3,381 overflow (M4 1,824,
  # M2 1,158) to the detailed router, whose first pass then had 108,318
  # violations, more than the whole route's first pass. The same released
  # nets with 40 passes came to 115 overflow in 48 min 31 s (runs/slice_17.rst),
  # so the ECO's global route gets 40, with a congestion report every 5.
  source $::env(FASTROUTE_TCL)
  source $::env(GRT_LAYERS_TCL)
  source $::env(PRE_GLOBAL_ROUTE_TCL)
  global_route -congestion_iterations 40 -congestion_report_iter_step 5 -allow_congestion -verbose \
    -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
  orfs_write_db $::env(RESULTS_DIR)/6_eco_grt.odb
  eco_keep route $round
} elseif {$::env(ECO_STEP) eq "detail"} {
  load_design 6_eco_grt.odb 6_final.sdc
  set block [ord::get_db_block]

  # A pin without access point
  # The detailed router can stop with DRT-1231 on a pin of an unchanged cell
  # whose net kept its wires (slice ECO 14: u_dispatch.prefetch_row[60] SE);
  # the router reaches such a pin only when the net is routed again. The
  # nets on that cell's pins are added to eco_access_nets.txt, and the step
  # ends with status 3, so that the route step runs again with them
  # released (flow/svd_slice/Makefile, target eco).
  # A report left by an earlier round or try must not stand for this route.
  file delete $::env(REPORTS_DIR)/eco_route_drc.rpt
  set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
  if {[catch {detailed_route {*}$route_args} message]} {
    # The Tcl error holds only the message's code ("DRT-1231"); the pin is
    # named in the router's own line, read back from this session's log
    # (slice run 17's first ECO round stopped so in its third pass, on
    # g_slot[0].u_bank.g_word[6].value[6] SE, and the step failed).
    if {![string match "*DRT-1231*" $message]} {
      error $message
    }
    foreach name {LOG_DIR RUN_LOG_NAME_STEM} {
      if {![env_var_exists_and_non_empty $name]} {
        error "eco: DRT-1231, and no $name to find the pin in the log"
      }
    }
    set log_file $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
    after 1000
    set in [open $log_file]
    set lines [regexp -all -inline {DRT-1231\] Pin \S+ does not have access point} [read $in]]
    close $in
    if {![regexp {Pin (\S+) does not have access point} [lindex $lines end] -> pin_name]} {
      error "eco: DRT-1231, and no pin named in $log_file"
    }
    set inst_name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ ""} $inst_name]]
    }
    if {$inst eq "NULL"} {
      error "eco: DRT-1231 on $pin_name, whose cell $inst_name is not in the database"
    }
    set out [open $access_file a]
    set added 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} {
        puts $out [$net getName]
        incr added
      }
    }
    close $out
    puts "eco: no access point at $pin_name; $added nets of $inst_name released for the next route"
    exit 3
  }
  if {[repair_antennas]} {
    detailed_route {*}$route_args
  }
  check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

  # Keep the route's violations for the next round
  # The router writes its report only where it has violations to list.
  set drc_report $::env(REPORTS_DIR)/eco_route_drc.rpt
  set left [detailed_route_num_drvs]
  if {[file exists $drc_report]} {
    file copy -force $drc_report $::env(RESULTS_DIR)/eco_route_drc.rpt
  } elseif {$left == 0} {
    close [open $::env(RESULTS_DIR)/eco_route_drc.rpt w]
  } else {
    error "eco: the detailed route left $left violations and no report $drc_report"
  }
  puts "eco: round $round's detailed route left $left violations"

  # Fill and connect the supplies
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement

  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  file copy -force $::env(RESULTS_DIR)/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
  eco_keep detail $round
} else {
  error "eco: ECO_STEP must be repair, route or detail"
}
