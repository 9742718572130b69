# Slice input budgets at the top

# Read the settings
set check_name flat_timing_budgets
source [file join [file dirname [file normalize [info script]]] check_common.tcl]

set flow_home [setting FLOW_HOME /opt/orfs/flow]
set platform $flow_home/platforms/asap7
set database [setting BOUNDARY_DATABASE]
set sdc [setting BOUNDARY_SDC constraints/limpkin_svd.sdc]
set slice_sdc [setting BOUNDARY_SLICE_SDC constraints/svd_slice.sdc]
set views [setting BOUNDARY_VIEWS build/svd_slice/views]
set slices [setting BOUNDARY_SLICES "u_slice0 u_slice1 u_slice2 u_slice3"]
set modes [setting BOUNDARY_MODES "func shift"]
set corners [setting BOUNDARY_CORNERS "slow fast"]
set parasitics [setting BOUNDARY_PARASITICS spef]
set clocks [setting BOUNDARY_CLOCKS propagated]
set window_clocks [setting BOUNDARY_WINDOW_CLOCKS "clk_reg clk_core"]
set work [setting BOUNDARY_WORK build/boundary_budgets]
set threads [setting BOUNDARY_THREADS 1]
need_file $database database
need_file $sdc SDC
need_file $slice_sdc "slice SDC"

# Read the slice's port budgets in one mode
# The slice SDC is evaluated in a separate interpreter. The commands that
# give budgets, clocks and case analysis record their arguments, and the other
# SDC commands that it uses do nothing. Any other command, or a form of
# set_input_delay that the check does not model, stops the check.
proc slice_budgets {path mode} {
  set reader [interp create]
  $reader eval [list set ::SIGNOFF_MODE $mode]
  $reader eval {
    set ::budgets {}
    set ::held {}
    set ::clocks {}
    rename source ::tcl_source
    proc source {path} {
      if {$path ne "/opt/signoff/sdc.tcl"} {
        error "sources $path"
      }
    }
    proc get_ports {args} {
      if {[llength $args] != 1} {
        error "get_ports $args"
      }
      return [list ports {*}[lindex $args 0]]
    }
    proc all_inputs {} {
      return {ports}
    }
    proc all_outputs {} {
      return {ports}
    }
    proc all_clocks {} {
      return {clocks}
    }
    proc get_clocks {args} {
      return {clocks}
    }
    proc current_design {} {
      return {design}
    }
    proc get_lib_cells {args} {
      return {cells}
    }
    foreach command {set_clock_uncertainty set_driving_cell set_load set_max_transition set_timing_derate
                     set_output_delay set_max_delay set_false_path} {
      proc $command {args} {}
    }
    proc at_mean_arrival {clock} {
      return [list -clock $clock]
    }
    proc create_clock {args} {
      set name ""
      set period ""
      set ports {}
      while {[llength $args]} {
        set args [lassign $args word]
        switch -- $word {
          -name {set args [lassign $args name]}
          -period {set args [lassign $args period]}
          default {set ports $word}
        }
      }
      if {[lindex $ports 0] ne "ports" || $period eq ""} {
        error "create_clock without a port or a period"
      }
      lappend ::clocks [list $name $period [lrange $ports 1 end]]
    }
    proc set_case_analysis {value ports} {
      if {[lindex $ports 0] ne "ports"} {
        error "set_case_analysis on $ports"
      }
      lappend ::held {*}[lrange $ports 1 end]
    }
    proc set_input_delay {args} {
      set clock ""
      set sides {}
      set values {}
      while {[llength $args]} {
        set args [lassign $args word]
        switch -- $word {
          -clock {set args [lassign $args clock]}
          -reference_pin {set args [lassign $args reference]}
          -max {lappend sides max}
          -min {lappend sides min}
          default {
            if {[string match -* $word] && ![string is double -strict $word]} {
              error "set_input_delay $word"
            }
            lappend values $word
          }
        }
      }
      lassign $values delay ports
      if {[llength $values] != 2 || ![string is double -strict $delay] || [lindex $ports 0] ne "ports" || $clock eq ""} {
        error "set_input_delay $values"
      }
      if {![llength $sides]} {
        set sides {max min}
      }
      foreach pattern [lrange $ports 1 end] {
        foreach side $sides {
          dict set ::budgets $pattern $side $delay
          dict set ::budgets $pattern clock $clock
        }
      }
    }
  }
  set here [pwd]
  if {[catch {$reader eval [list tcl_source $path]} message]} {
    interp delete $reader
    fail "$path in $mode: $message"
  }
  set result [dict create budgets [$reader eval {set ::budgets}] held [$reader eval {set ::held}] \
    clocks [$reader eval {set ::clocks}]]
  interp delete $reader
  return $result
}

# Time one mode at one corner
if {[info exists ::env(BOUNDARY_CORNER)]} {
  set corner $::env(BOUNDARY_CORNER)
  set mode $::env(BOUNDARY_MODE)
  set code [dict get {slow SS typical TT fast FF} $corner]

  # Read the libraries and the slice view
  foreach flavour {LVT RVT SLVT} {
    foreach name [list AO_${flavour}_${code}_nldm_211120.lib.gz INVBUF_${flavour}_${code}_nldm_220122.lib.gz \
                    OA_${flavour}_${code}_nldm_211120.lib.gz SIMPLE_${flavour}_${code}_nldm_211120.lib.gz \
                    SEQ_${flavour}_${code}_nldm_220123.lib] {
      need_file $platform/lib/NLDM/asap7sc7p5t_$name "$corner Liberty"
      read_liberty $platform/lib/NLDM/asap7sc7p5t_$name
    }
  }
  need_file $platform/lib/NLDM/fakeram_256x128.lib "SRAM Liberty"
  read_liberty $platform/lib/NLDM/fakeram_256x128.lib
  set view $views/svd_slice_$corner.lib
  need_file $view "slice view"
  read_liberty $view

  # Read the mean slice register arrival
  # The slice budgets count from it. Views written before the slice tree have
  # none, and their budgets count from the ideal clock, which a dry run gives
  # as BOUNDARY_SLICE_ARRIVAL=0.
  if {[info exists ::env(BOUNDARY_SLICE_ARRIVAL)]} {
    set mean $::env(BOUNDARY_SLICE_ARRIVAL)
    puts "flat_timing_budgets: slice mean clock arrival $mean ps as given, not from the views"
  } else {
    set path $views/svd_slice_$corner.arrival
    need_file $path "slice mean clock arrival"
    set handle [open $path]
    set mean [string trim [read $handle]]
    close $handle
    puts "flat_timing_budgets: slice mean clock arrival $mean ps from $path"
  }
  if {![string is double -strict $mean]} {
    fail "the slice's mean clock arrival '$mean' is no number"
  }

  # Load the top with its parasitics
  read_db $database
  if {$parasitics eq "placement"} {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    puts "flat_timing_budgets: parasitics estimated from placement (dry run)"
  } else {
    set spef [setting BOUNDARY_SPEF]
    need_file $spef SPEF
    read_spef $spef
    puts "flat_timing_budgets: parasitics from $spef"
  }
  set ::SIGNOFF_MODE $mode
  set ::SIGNOFF_ROLE $corner
  if {$clocks eq "propagated"} {
    set ::clock_tree_built 1
  }
  if {[catch {uplevel #0 [list source $sdc]} message]} {
    fail "$sdc: $message"
  }
  if {$clocks eq "propagated"} {
    set_propagated_clock [all_clocks]
  }
  puts "flat_timing_budgets: $clocks clocks"

  # Release the clock gates in shift
  set gates [release_scan_gates]
  puts "flat_timing_budgets: $gates clock gates released from SE at 1"

  # Keep only the clk_reg to clk_core window
  # The slice charges its own capture clock's uncertainty inside its budgets.
  # The window between clk_reg and clk_core is a real offset of the clocks at
  # the block's pins, and it stays on the paths between the two.
  if {![info exists ::window] || ![string is double -strict $::window]} {
    fail "$sdc sets no window between [join $window_clocks { and }]"
  }
  foreach clock [all_clocks] {
    set_clock_uncertainty 0 $clock
    foreach other [all_clocks] {
      set_clock_uncertainty -from $clock -to $other 0
    }
  }
  lassign $window_clocks first second
  set_clock_uncertainty -from [get_clocks $first] -to [get_clocks $second] $::window
  set_clock_uncertainty -from [get_clocks $second] -to [get_clocks $first] $::window
  puts "flat_timing_budgets: uncertainty 0, $::window ps between $first and $second"

  # Read the slice budgets in this mode
  set budgets [slice_budgets $slice_sdc $mode]
  if {[llength [dict get $budgets clocks]] != 1} {
    fail "$slice_sdc creates [llength [dict get $budgets clocks]] clocks in $mode, expected 1"
  }
  lassign [lindex [dict get $budgets clocks] 0] slice_clock period clock_ports
  set top_period [get_property [get_clocks $slice_clock] period]
  if {abs($top_period - $period) > 1e-3} {
    fail "$slice_clock has a period of $period ps in the slice and $top_period ps in the top"
  }

  # Collect the budgeted inputs of each slice
  set checked {}
  set unread {}
  foreach slice $slices {
    set cell [get_cells -quiet $slice]
    if {[llength $cell] != 1 || [get_property $cell ref_name] ne "svd_slice"} {
      fail "$slice is not an svd_slice instance in $database"
    }
    # Pick out supply pins by their LEF use
    # The views give them as plain inputs.
    set instance [[ord::get_db_block] findInst $slice]
    set inputs {}
    foreach pin [get_pins -quiet $slice/*] {
      set terminal [$instance findITerm [get_property $pin lib_pin_name]]
      if {[get_property $pin direction] eq "input" && [$terminal getSigType] ni {POWER GROUND}} {
        dict set inputs [get_full_name $pin] {}
      }
    }
    foreach pattern [concat $clock_ports [dict get $budgets held]] {
      foreach pin [get_pins -quiet $slice/$pattern] {
        dict unset inputs [get_full_name $pin]
      }
    }
    dict for {pattern budget} [dict get $budgets budgets] {
      if {![dict exists $budget max] || ![dict exists $budget min]} {
        fail "$slice_sdc gives $pattern no -max and -min budget in $mode"
      }
      if {[dict get $budget clock] ne $slice_clock} {
        fail "$slice_sdc gives $pattern a budget on [dict get $budget clock]"
      }
      set pins [get_pins -quiet $slice/$pattern]
      if {![llength $pins]} {
        fail "$slice has no pin $pattern"
      }
      # Skip pins without a check in the view
      # Nothing inside the slice reads them, but a group in which no pin has a
      # check fails.
      set group [regsub {\[\*\]$} $pattern {}]
      set clock_pin [get_pins $slice/[lindex $clock_ports 0]]
      set found 0
      foreach pin $pins {
        set name [get_full_name $pin]
        dict unset inputs $name
        if {![llength [get_timing_edges -from $clock_pin -to $pin]]} {
          lappend unread $name
          continue
        }
        dict set checked $name [list $slice $group [dict get $budget max] [dict get $budget min]]
        incr found
      }
      if {!$found} {
        fail "the view has no check at any pin of $slice/$pattern"
      }
    }
    if {[dict size $inputs]} {
      fail "$slice_sdc gives no budget in $mode to [join [dict keys $inputs] {, }]"
    }
  }
  puts "flat_timing_budgets: [dict size $checked] slice inputs with budgets in $mode,\
 [llength $unread] without a check in the view"
  foreach name $unread {
    puts "flat_timing_budgets: no check at $name"
  }

  # Restore the macro clock tree delay
  # With an ideal clock OpenSTA takes the view's clock tree path off the
  # capture edge at a macro (the minimum for setup, the maximum for hold), and
  # a dry run puts it back.
  set tree {min 0.0 max 0.0}
  if {$clocks eq "ideal"} {
    set handle [open $view]
    set text [read $handle]
    close $handle
    set start [string first "pin(\"[lindex $clock_ports 0]\")" $text]
    foreach side {min max} {
      set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $side]
      if {$start < 0 || ![regexp -start $start $pattern $text -> value]} {
        fail "no ${side}_clock_tree_path on [lindex $clock_ports 0] in $view"
      }
      dict set tree $side $value
    }
    puts "flat_timing_budgets: view clock tree [dict get $tree min] to [dict get $tree max] ps put back"
  }

  # Find the worst budget slack at each pin
  # The Liberty check at a slice input gives the capture edge at the slice
  # clock pin, with the top's derates and without common-path pessimism. The
  # slice budgets count from its mean clock arrival after the launch edge,
  # which is one period before that capture edge for setup and the same edge
  # for hold. The check value is therefore put back and the budget taken off:
  #   setup  slack + setup value - period + mean + max budget
  #   hold   slack + hold value - mean - min budget
  # Output delays or data checks on the pin would not work. With a reference
  # pin, output delays take the late clock for setup and remove no common
  # path, and data checks test hold against the launching clock's next edge.
  set pins [get_pins [dict keys $checked]]
  foreach side {max min} {
    set worst {}
    set role [dict get {max setup min hold} $side]
    foreach path_end [find_timing_paths -to $pins -path_delay $side -group_path_count 1000000 \
                        -endpoint_path_count 4] {
      if {![$path_end is_check] || [$path_end check_role] ne $role} {
        continue
      }
      set name [get_full_name [$path_end pin]]
      lassign [dict get $checked $name] slice group budget_max budget_min
      set slack [sta::time_sta_ui [$path_end slack]]
      set value [sta::time_sta_ui [$path_end margin]]
      if {$side eq "max"} {
        set slack [expr {$slack + $value - $period + $mean + $budget_max + [dict get $tree min]}]
      } else {
        set slack [expr {$slack + $value - $mean - $budget_min - [dict get $tree max]}]
      }
      if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
        dict set worst $name $slack
      }
    }

    # Require a pin with no timed path to be constant
    foreach name [dict keys $checked] {
      lassign [dict get $checked $name] slice group budget_max budget_min
      if {[dict exists $worst $name]} {
        set slack [format %.1f [dict get $worst $name]]
      } elseif {[sta::pin_sim_logic_value [get_pins $name]] in {0 1}} {
        set slack constant
      } else {
        set slack untimed
      }
      puts "flat_timing_budgets: pin $mode $corner $side $name $slack"
      puts "flat_timing_budgets: result $mode $corner $side $slice $group $budget_max $budget_min $name $slack"
    }
  }
  exit 0
}

# Run one session for each mode and corner
# The SDC sets the aging derate from the corner's role, so each corner is
# timed alone, as in sign-off. A database without a clock tree can be timed
# with ideal clocks, as a dry run only.
if {$parasitics eq "placement"} {
  puts "flat_timing_budgets: DRY RUN with parasitics estimated from placement, not the sign-off configuration"
} elseif {$parasitics ne "spef"} {
  fail "BOUNDARY_PARASITICS is $parasitics, expected spef or placement"
} else {
  need_file [setting BOUNDARY_SPEF] SPEF
}
if {$clocks ni {propagated ideal} || ($clocks eq "ideal" && $parasitics ne "placement")} {
  fail "BOUNDARY_CLOCKS is $clocks, expected propagated, or ideal in a dry run"
}
file mkdir $work
set results {}
foreach mode $modes {
  foreach corner $corners {
    set log $work/session_${mode}_$corner.log
    puts "flat_timing_budgets: timing $mode at $corner ($log)"
    flush stdout
    set ::env(BOUNDARY_MODE) $mode
    set ::env(BOUNDARY_CORNER) $corner
    set status [catch {exec [setting OPENROAD openroad] -no_splash -threads $threads -exit [info script] >& $log}]
    set handle [open $log]
    set output [read $handle]
    close $handle
    if {$status} {
      puts [join [lrange [split $output \n] end-30 end] \n]
      fail "the $mode $corner session failed"
    }
    set found 0
    foreach line [split $output \n] {
      if {[regexp {^flat_timing_budgets: result (.*)$} $line -> fields]} {
        lappend results $fields
        incr found
      } elseif {[regexp {^flat_timing_budgets: (slice mean|parasitics|uncertainty|\d+ slice inputs|\d+ clock gates|\w+ clocks$|view clock tree)} $line]} {
        puts "  $mode $corner [string range $line 21 end]"
      }
    }
    if {$found == 0} {
      puts [join [lrange [split $output \n] end-30 end] \n]
      fail "the $mode $corner session reported no pin"
    }
  }
}

# Report the worst pin of each group
# Setup is judged at the slow corner and hold at the slow and fast corners,
# as in sign-off. A pin left untimed fails.
set rows {}
foreach row $results {
  lassign $row mode corner side slice group budget_max budget_min pin slack
  set key [list $mode $corner $group]
  if {![dict exists $rows $key]} {
    dict set rows $key [dict create budget_max $budget_max budget_min $budget_min]
  }
  set value [expr {[string is double -strict $slack] ? $slack : ($slack eq "constant" ? "INF" : "-INF")}]
  if {![dict exists $rows $key $side] || $value < [lindex [dict get $rows $key $side] 0]} {
    dict set rows $key $side [list $value $pin $slack]
  }
}
set failed 0
puts [format "%-6s %-6s %-14s %8s %8s  %-30s %10s  %-30s %10s" mode corner group "max" "min" \
  "worst setup pin" "slack" "worst hold pin" "slack"]
dict for {key row} $rows {
  lassign $key mode corner group
  set marks ""
  set cells {}
  foreach side {max min} {
    lassign [dict get $row $side] value pin slack
    if {$slack eq "untimed"} {
      append marks " untimed $pin"
      set failed 1
    } elseif {$value < 0 && (($side eq "max" && $corner eq "slow") || ($side eq "min" && $corner in {slow fast}))} {
      append marks [expr {$side eq "max" ? " setup" : " hold"}]
      set failed 1
    }
    lappend cells $pin $slack
  }
  puts [format "%-6s %-6s %-14s %8s %8s  %-30s %10s  %-30s %10s%s" $mode $corner $group \
    [dict get $row budget_max] [dict get $row budget_min] {*}$cells [expr {$marks eq "" ? "" : "  FAIL:$marks"}]]
}
puts "flat_timing_budgets: budgets and slack in ps; setup judged at slow, hold at slow and fast"
if {$parasitics eq "placement"} {
  puts "flat_timing_budgets: DRY RUN with parasitics estimated from placement and $clocks clocks, not the sign-off configuration"
}
puts [expr {$failed ? "FLAT_TIMING_BUDGETS FAIL" : "FLAT_TIMING_BUDGETS PASS"}]
exit $failed
