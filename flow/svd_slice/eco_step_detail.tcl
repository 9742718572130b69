# svd_slice ECO: detailed route, antennas, fill
#
# Sourced by eco.tcl (ECO_STEP detail), which sets round and access_file.

load_design 6_eco_grt.odb 6_final.sdc
set block [ord::get_db_block]

# Every signal net of two or more pins must have either guides (routed here)
# or wires (kept); the route step gives the first round's guides to every
# signal net and later rounds' to their released nets only.
set unrouted 0
set guided 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  if {[llength [$net getGuides]] > 0} {
    incr guided
  } elseif {[$net getWire] eq "NULL"
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
puts "eco: $guided nets to route"
if {$guided == 0 || $unrouted > 0} {
  error "eco: $guided nets with guides, $unrouted nets of two or more pins with neither guides nor wires"
}

# Memory
# The router keeps a batch of routed regions in memory until the batch
# ends, however many threads route it. The first round's route of every
# signal net peaks near 47 GB at the end of its first pass, more than the
# machine's 47 GiB, so the machine that runs it has swap (README, Using the
# repository); the router runs at the slice's 12 threads.

# A pin without access point
# The detailed router can stop with DRT-1231 on a pin of an unchanged cell
# whose net kept its wires, when it rips that net up. The nets on that
# cell's pins are added to eco_access_nets.txt and to its copy named by the
# round's repair (eco_step_route.tcl), the round's global-route marker is
# removed, and the step ends with status 3, so that the route step runs
# again with them released (flow/svd_slice/Makefile, target eco).
# A report left by an earlier round or try must not stand for this route.
file delete $::env(REPORTS_DIR)/eco_route_drc.rpt
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
if {[catch {detailed_route {*}$route_args} message]} {
  # The Tcl error holds only the message's code ("DRT-1231"); the pin is
  # named in the router's own line, read back from this session's log.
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
