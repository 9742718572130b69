# svd_slice ECO: repair on the routed database or the last round's route
#
# Sourced by eco.tcl (ECO_STEP repair), which sets round, nets_file and
# access_file.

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
# round before (its report, kept with its results). Most of what the
# slice's route leaves are M2 shorts between a signal net and a leaf clock
# net. A round is clean only with no violation left as well.
if {$round == 1} {
  regsub {_eco$} $::env(FLOW_VARIANT) {} routed_variant
  set drc_report [file dirname $::env(REPORTS_DIR)]/$routed_variant/5_route_drc.rpt
} else {
  set drc_report [eco_kept detail [expr {$round - 1}] eco_route_drc.rpt]
}
lassign [eco_violation_nets $drc_report] violations violation_nets
puts "eco: $violations violations left by the last detailed route ($drc_report), on [llength $violation_nets] nets"
# Setup is repaired in the first round only (below), so a later round is
# clean when no slew, capacitance or hold miss and no route violation is
# left, whatever setup shows.
set misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
                  + [sta::endpoint_violation_count min] + $violations}]
if {$round > 1 && $misses == 0} {
  puts "eco: round $round finds nothing to repair ([sta::endpoint_violation_count max] setup endpoints failing)"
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
# the placement estimate knows. Of the routed slice's pins whose estimate
# lay between 60 and 70 ps, 5.1% were over the 100 ps limit once routed,
# between 50 and 60 ps 2.2%, and under 50 ps less than 1%; above 70 ps the
# share rises to 17.5% and more, because of detours through the engine
# (runs/slice_eco13.rst). The slew margin of 30% keeps new nets below 70 ps.
# Routed wire ran 31% over the tree's estimate, which sets the capacitance
# margin.
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -verbose
eco_figures "after repair_design"

# Repair setup, in the first round only
# Each move releases the nets on the cell's pins for routing again, so the
# repair stops after 2,000 moves. A routed slice that needs more has a
# clock tree or placement to rebuild, not an ECO. The first round's route
# takes every signal net again (eco_step_route.tcl). A later round routes
# only its own nets, around the kept wires of all others, where the global
# router finds room for them by detours; setup moves release the nets of
# the failing paths themselves, whose detours then cost more than the move
# gained (the released nets of the first round, routed so, failed setup by
# 1,091.5 ps; runs/slice_18.rst). A later round therefore mends slew,
# capacitance, hold and the last route's violations only.
if {$round == 1} {
  repair_timing -setup -setup_margin 0 -repair_tns 100 -max_iterations 2000 -verbose
  eco_figures "after setup repair"
} else {
  puts "eco: round $round leaves setup as routed: [sta::endpoint_violation_count max] endpoints failing"
}

# Repair hold, with the HB delay cells
# The hold cells' own nets keep the placement estimate, and routing them
# costs about 5 ps; flat timing reads hold inside a slice 4 to 6 ps worse
# than the slice alone. So hold is repaired to 12 ps. At most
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
# repair_timing -hold can leave a few endpoints that it cannot mend
# (RSZ-0064) or stop at its cap (RSZ-0060). Each register input that still
# fails gets an HB4 delay cell of its own beside its register, in up to
# four passes, while the pin's setup slack exceeds 200 ps (an HB4 with its
# wire takes about 80 ps at SS).
eco_hold_leftovers 200
eco_figures "after the leftover hold cells"

# Legalize the changed cells
set changed [eco_changed]
eco_place $changed
eco_figures "after eco_place"

# Choose the nets to route again
# eco_route would release every net on a changed cell's pins. A hold cell
# ahead of a register's scan input then releases the register's clock net
# too, and a Vt swap every net of the cell, which once released 1,664
# clock nets among the nets of 31,130 changed cells. A cell that is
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
