# Clock insertion delay at the block's pins

# Read the settings
set check_name insertion_delay
source [file join [file dirname [file normalize [info script]]] check_common.tcl]

set results [setting INSERTION_RESULTS build/limpkin_svd/results/asap7/limpkin_svd/eco]
set database [setting INSERTION_DATABASE $results/6_final.odb]
set spef [setting INSERTION_SPEF $results/6_final.spef]
set sdc [setting INSERTION_SDC constraints/limpkin_svd.sdc]
set views [setting INSERTION_VIEWS build/svd_slice/views]
set corners [setting INSERTION_CORNERS "slow typical fast"]
set flow_home [setting FLOW_HOME /opt/orfs/flow]
set platform $flow_home/platforms/asap7
need_file $database database
need_file $spef SPEF
need_file $sdc SDC

# Read the slice clock tree from its view
# The view gives the earliest and latest register as clock tree path arcs on
# clk_core and the mean in a file beside it, all without OCV or aging.
proc slice_tree {corner} {
  global views
  set path $views/svd_slice_$corner.lib
  need_file $path "slice view"
  set handle [open $path]
  set text [read $handle]
  close $handle
  set start [string first {pin("clk_core")} $text]
  if {$start < 0} {
    fail "no clk_core pin in $path"
  }
  set text [string range $text $start end]
  set tree {}
  foreach kind {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $kind]
    if {![regexp $pattern $text -> value]} {
      fail "no ${kind}_clock_tree_path on clk_core in $path"
    }
    dict set tree $kind $value
  }
  set path $views/svd_slice_$corner.arrival
  need_file $path "slice arrival"
  set handle [open $path]
  dict set tree mean [string trim [read $handle]]
  close $handle
  return $tree
}

# Time one corner
# The SDC sets the aging derate from the corner's role, so each corner runs in
# its own session, started below by the first session.
if {[info exists ::env(INSERTION_CORNER)]} {
  set corner $::env(INSERTION_CORNER)
  set code [dict get {slow SS typical TT fast FF} $corner]

  # Read the corner's libraries
  foreach flavour {LVT RVT SLVT} {
    foreach name [list AO_${flavour}_${code}_nldm_211120.lib.gz INVBUF_${flavour}_${code}_nldm_220122.lib.gz \
                    OA_${flavour}_${code}_nldm_211120.lib.gz SIMPLE_${flavour}_${code}_nldm_211120.lib.gz \
                    SEQ_${flavour}_${code}_nldm_220123.lib] {
      set path $platform/lib/NLDM/asap7sc7p5t_$name
      need_file $path "$corner liberty"
      read_liberty $path
    }
  }
  need_file $platform/lib/NLDM/fakeram_256x128.lib "SRAM liberty"
  read_liberty $platform/lib/NLDM/fakeram_256x128.lib
  need_file $views/svd_slice_$corner.lib "slice view"
  read_liberty $views/svd_slice_$corner.lib

  # Read the routed top
  read_db $database
  read_spef $spef
  set ::SIGNOFF_MODE func
  set ::SIGNOFF_ROLE $corner
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]

  # Collect the sinks of each clock
  set tree [slice_tree $corner]
  foreach clock {clk_core clk_reg clk_fab} {
    set groups {}
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
      set master [get_property [get_cells -of_objects $pin] ref_name]
      set late [get_property $pin arrival_max_rise]
      set early [get_property $pin arrival_min_rise]
      if {$late in {"" INF -INF} || $early in {"" INF -INF}} {
        continue
      }
      switch -glob $master {
        svd_slice { set group slice_pins }
        fakeram* { set group srams }
        default { set group flops }
      }
      dict lappend groups $group [list $early $late]
    }
    if {![dict exists $groups flops]} {
      fail "$clock reaches no flop at $corner"
    }

    # Print one line for each group
    foreach group {flops srams slice_pins} {
      if {![dict exists $groups $group]} {
        continue
      }
      set pairs [dict get $groups $group]
      set earliest [tcl::mathfunc::min {*}[lmap pair $pairs {lindex $pair 0}]]
      set latest [tcl::mathfunc::max {*}[lmap pair $pairs {lindex $pair 1}]]
      set mean [expr {[tcl::mathop::+ {*}[lmap pair $pairs {expr {([lindex $pair 0] + [lindex $pair 1]) / 2}}]] \
                        / [llength $pairs]}]
      puts [format "insertion_delay: result %s %s %s %d %.1f %.1f %.1f" $clock $corner $group [llength $pairs] \
        $earliest $mean $latest]
      if {$group eq "slice_pins"} {
        puts [format "insertion_delay: result %s %s slice_registers %d %.1f %.1f %.1f" $clock $corner \
          [llength $pairs] [expr {$earliest + [dict get $tree min]}] [expr {$mean + [dict get $tree mean]}] \
          [expr {$latest + [dict get $tree max]}]]
      }
    }
  }
  exit 0
}

# Run each corner
puts "insertion_delay: $database"
puts "insertion_delay: parasitics from $spef"
set rows {}
foreach corner $corners {
  if {$corner ni {slow typical fast}} {
    fail "unknown corner $corner"
  }
  puts "insertion_delay: timing at $corner"
  flush stdout
  set ::env(INSERTION_CORNER) $corner
  set openroad [setting OPENROAD openroad]
  if {[catch {exec $openroad -no_splash -exit -threads [setting INSERTION_THREADS 2] [info script] 2>@1} output]} {
    puts $output
    fail "the $corner session failed"
  }
  set found 0
  foreach line [split $output "\n"] {
    if {[regexp {^insertion_delay: result (\S+) (\S+) (\S+) (\d+) (\S+) (\S+) (\S+)$} $line -> \
           clock at group sinks low mean high]} {
      lappend rows [list $clock $at $group $sinks $low $mean $high]
      incr found
    }
  }
  if {$found == 0} {
    puts $output
    fail "the $corner session reported no clock"
  }
}
unset ::env(INSERTION_CORNER)

# Print the table
puts [format "%-9s %-8s %-16s %6s %9s %10s %9s" clock corner sinks count "min (ps)" "mean (ps)" "max (ps)"]
foreach clock {clk_core clk_reg clk_fab} {
  foreach row $rows {
    if {[lindex $row 0] eq $clock} {
      puts [format "%-9s %-8s %-16s %6d %9.1f %10.1f %9.1f" {*}$row]
    }
  }
}
puts "insertion_delay: min is the earliest rising edge, max the latest, and mean the mean of each sink's midpoint"
puts "insertion_delay: slice_registers adds the slice view's own tree (no OCV or aging) to its clock pins"
puts "INSERTION_DELAY PASS"
exit 0
