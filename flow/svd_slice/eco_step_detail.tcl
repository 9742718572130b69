# svd_slice ECO: detailed route, antennas, fill
#
# Sourced by eco.tcl (ECO_STEP detail), which sets round and access_file.

load_design 6_eco_grt.odb 6_final.sdc
set block [ord::get_db_block]

# The first round routes every signal net again
# The global route gave guides to the released nets only, and the rest kept
# their wires. A detailed route that keeps those wires stopped with DRT-1231
# on the pin of an unchanged cell each time it ripped up a kept net nearby:
# slice run 18's first round stopped so in passes 3, 7 and 16 of three tries,
# each time on a different scan register, and had 859 violations after 15
# passes where the whole route had 190 (runs/slice_18.rst). The whole route
# of the same slice ran 30 passes without such a stop. Each signal net that
# kept its wires therefore takes back its guides from the repaired database
# (those of the slice's own global route; the global-route step clears them)
# and loses its wires, and the router routes every signal net from guides,
# as the whole route does. The clock nets have no guides there and keep
# their wires, as in the whole route.
# Only the first round does so, as it repairs the routed slice as a whole.
# A route of every net ends with violations left (the whole route 21 after
# 30 passes); a later round releases their nets and those of its own small
# repair and routes only those, so that it can end with none left.
proc eco_guides_from {path} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set source_db [odb::dbDatabase_create]
  odb::read_db $source_db $path
  set source_block [[$source_db getChip] getBlock]
  set copied 0
  set guides 0
  set kept 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]
        || [llength [$net getGuides]] > 0} {
      continue
    }
    set source_net [$source_block findNet [$net getName]]
    if {$source_net eq "NULL" || [llength [$source_net getGuides]] == 0} {
      incr kept [expr {[$net getWire] ne "NULL"}]
      continue
    }
    foreach guide [$source_net getGuides] {
      set via_layer [$guide getViaLayer]
      if {$via_layer ne "NULL"} {
        set via_layer [$tech findLayer [$via_layer getName]]
      }
      set copy [odb::dbGuide_create $net [$tech findLayer [[$guide getLayer] getName]] \
        $via_layer [$guide getBox] [$guide isCongested]]
      $copy setIsConnectedToTerm [$guide isConnectedToTerm]
      $copy setIsJumper [$guide isJumper]
      incr guides
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr copied
  }
  odb::dbDatabase_destroy $source_db
  return [list $copied $guides $kept]
}
if {$round == 1} {
  lassign [eco_guides_from $::env(RESULTS_DIR)/6_eco_repair.odb] copied guides kept
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial]
        && [$net getWire] eq "NULL" && [llength [$net getGuides]] == 0
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr unrouted
    }
  }
  puts "eco: $copied nets take back $guides guides of the slice's global route and lose their wires; $kept clock nets keep theirs"
  if {$kept == 0 || $copied == 0 || $unrouted > 0} {
    error "eco: $copied nets with guides taken back, $kept with wires kept, $unrouted nets of two or more pins with neither"
  }
}

# Memory
# The route of every signal net held 28.5 GB at 90% of its first pass and
# was stopped by the kernel near that pass's end at 46.7 GiB resident, at 12
# threads and again at 10 (runs/slice_18.rst): the router keeps a batch of
# routed regions in memory until the batch ends, however many threads route
# it, and this slice's whole route peaked at 45.3 GB already. The step needs
# more than the machine's 47 GiB of memory, so the machine that runs it has
# swap (README, Requirements); the router runs at the slice's 12 threads.

# A pin without access point
# Should the router still stop with DRT-1231 (slice ECO 14, when the kept
# nets' wires stood: u_dispatch.prefetch_row[60] SE), the
# nets on that cell's pins are added to eco_access_nets.txt and to its copy
# named by the round's repair (eco_step_route.tcl), the round's
# global-route marker is removed, and the step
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
  set names {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} {
      lappend names [$net getName]
    }
  }
  set access_kept $::env(RESULTS_DIR)/eco_access_nets_r${round}_[eco_resume_key repair $round].txt
  foreach path [list $access_file $access_kept] {
    set out [open $path a]
    puts $out [join $names "\n"]
    close $out
  }
  # The round's global route must run again with these nets: its marker
  # would otherwise put back the route that the router just stopped on.
  file delete [eco_marker route $round]
  puts "eco: no access point at $pin_name; [llength $names] nets of $inst_name released for the next route"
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
