# svd_slice ECO: global route of the released nets (of every signal net in the first round)
#
# Sourced by eco.tcl (ECO_STEP route), which sets round, nets_file and
# access_file.

load_design 6_eco_repair.odb 6_final.sdc
set block [ord::get_db_block]
source [file join [file dirname [file normalize [info script]]] ../common/guides.tcl]

# Nets to route again: those the repair released, and the nets of each pin
# that an earlier detailed route of this ECO found without access
# (eco_access_nets.txt, written by the detail step). A resumed repair
# removes that file, so the detail step also writes a copy named by the
# repair's resume key, which outlasts a stop between a detail try and the
# route after it, and which a new repair does not find.
set access_kept $::env(RESULTS_DIR)/eco_access_nets_r${round}_[eco_resume_key repair $round].txt
set released [dict create]
foreach path [list $nets_file $access_file $access_kept] {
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

# Scan-enable nets
# The detailed router can stop with DRT-1231 on the SE pin of an unchanged
# scan flop whose SE net kept its wires, though pin access found a point on
# that pin before the route: it reaches the pin only when it rips the kept
# net up over a violation nearby. Every net on an SE pin is therefore
# routed again with the released nets (some 1,600 nets with 23,000 pins).
set scan_enable 0
foreach inst [$block getInsts] {
  set iterm [$inst findITerm SE]
  if {$iterm eq "NULL"} {
    continue
  }
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  if {![dict exists $released [$net getName]]} {
    dict set released [$net getName] 1
    incr scan_enable
  }
}
puts "eco: $scan_enable more scan-enable nets to route again"

# The first round: every signal net routed again
# The first round's repair changes nets all over the slice. Routed alone,
# around the kept wires of all others, they found room only by detours
# (runs/slice_18.rst: three pins within 56 by 43 um got 664 um of guides,
# and setup failed by 1,091.5 ps). So the first round takes the wires off
# every signal net, keeps the wires of the clock nets that the repair did
# not release, as the whole route does, and routes all other nets with the
# whole route's settings (GLOBAL_ROUTE_ARGS of the slice's config.mk).
# Later rounds release only their own nets and those of the last route's
# violations, and route those alone.
puts "eco: guides cleared on [clear_guides] nets"
if {$round == 1} {
  set cleared 0
  set clock_kept 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    # A clock net that the repair released (a cell on it was moved or
    # changed) is routed again with the signal nets: its kept wires would
    # no longer reach a moved pin (DRT-0206).
    if {[$net getSigType] eq "CLOCK" && ![dict exists $released [$net getName]]} {
      incr clock_kept
      continue
    }
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
  puts "eco: round 1 routes every signal net and every released clock net again: wires taken off $cleared nets, $clock_kept clock nets keep theirs"
  if {$cleared == 0 || $clock_kept == 0} {
    error "eco: round 1 found $cleared signal nets and $clock_kept clock nets with wires"
  }
} else {
  # Only the released nets lose their wires and get guides, so that the
  # global router routes them around the wires of all others.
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
}

# The global router routes only the nets without wires, around the wires of
# all others, which it counts as used tracks. A later round's route gets 40
# congestion passes, with a report every 5: with 5, a round once left 3,381
# overflow to the detailed router, whose first pass then had more violations
# than the whole route's (runs/slice_17.rst).
source $::env(FASTROUTE_TCL)
source $::env(GRT_LAYERS_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
if {$round == 1} {
  global_route {*}$::env(GLOBAL_ROUTE_ARGS) -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
} else {
  global_route -congestion_iterations 40 -congestion_report_iter_step 5 -allow_congestion -verbose \
    -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
}
orfs_write_db $::env(RESULTS_DIR)/6_eco_grt.odb
eco_keep route $round
