# svd_slice ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [file normalize [info script]]] ../common/eco_repair.tcl]
set nets_file $::env(RESULTS_DIR)/eco_nets.txt
set access_file $::env(RESULTS_DIR)/eco_access_nets.txt

# Repair and routing run in three sessions (ECO_STEP repair, route for the
# global route, then detail): the detailed router works over the whole
# routed slice however few nets are released and holds over 35 GB, the
# repair about 6.5 GB, and the repaired database is written first, so that
# it can be judged before the router starts.
#
# The three steps make a round, and the rounds repeat (ECO_ROUND 1, 2 and so
# on; flow/svd_slice/Makefile, target eco). The first repairs the routed
# slice on its final report's extraction, setup included, and routes every
# signal net again. Each later one extracts the ECO's own route first,
# mends the slew, capacitance and hold misses and the route violations that
# it left, and routes only those nets again. A later round that finds none
# of these writes eco_clean and ends the rounds.
set round [expr {[env_var_exists_and_non_empty ECO_ROUND] ? $::env(ECO_ROUND) : 1}]

# Resume after a stop
# A round takes hours (the first round's detailed route of every signal net
# nearly three), and the target copies the routed database afresh. Each step
# that ends keeps its results under the round's name (6_eco_repair_r1.odb
# and so on) with a marker that holds the hash of the routed database and of
# the code (comment lines left out) of the scripts that the step and the
# steps before it run: this file, the
# helpers, and each step's own script (eco_step_repair.tcl,
# eco_step_route.tcl, eco_step_detail.tcl; a later round depends on all
# three). A change to the detailed route's script so leaves the first
# round's repair and global route standing. A step whose marker holds the
# same hash puts its kept results back in place and ends; any other hash
# runs it. A step cut by a stop writes no marker.
set ::eco_dir [file dirname [file normalize [info script]]]
set ::eco_outputs [dict create \
  repair {6_eco_repair.odb eco_nets.txt} \
  route {6_eco_grt.odb} \
  detail {6_1_fill.odb 6_1_fill.sdc eco_route_drc.rpt}]

proc eco_resume_key {step round} {
  set steps {repair route detail}
  set last [expr {$round == 1 ? [lsearch $steps $step] : 2}]
  set database $::env(RESULTS_DIR)/6_final.odb
  set scripts [list $::eco_dir/eco.tcl $::eco_dir/../common/eco_repair.tcl $::eco_dir/../common/guides.tcl]
  foreach earlier [lrange $steps 0 $last] {
    lappend scripts $::eco_dir/eco_step_$earlier.tcl
  }
  foreach path [list $database {*}$scripts] {
    if {![file readable $path]} {
      error "eco: cannot read $path for the resume key"
    }
  }
  # Hash the scripts without their comment lines
  set sums [lindex [exec md5sum $database] 0]
  foreach path $scripts {
    set in [open $path]
    set code [regsub -all -line {^[ \t]*#.*(\n|$)} [read $in] ""]
    close $in
    lappend sums [lindex [exec md5sum << $code] 0]
  }
  return [lindex [exec md5sum << [join $sums "\n"]] 0]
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
  puts $out "[eco_resume_key $step $round] $state"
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
  if {$key ne [eco_resume_key $step $round]} {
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
if {$::env(ECO_STEP) ni {repair route detail}} {
  error "eco: ECO_STEP must be repair, route or detail"
}
source $::eco_dir/eco_step_$::env(ECO_STEP).tcl
