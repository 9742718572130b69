# Slice clock pins fed ahead of the top's tree


# Take the slice clock pins off the clock net
# The pins are detached before the tree is built, so that the tree balances
# the top registers alone. Left on the net, they make the tree builder meet
# the slice insertion delay with delay chains at the roots of its subtrees
# (27 buffers ahead of the free registers, 19 ahead of the clock gates). The
# registers on either side then share none of their 1.1 ns of clock path at
# SS, and the derates charge each path between them for all of it
# (runs/top_4.rst).
proc slice_clock_detach {} {
  set block [ord::get_db_block]
  set ::slice_clock_pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "svd_slice"} {
      continue
    }
    set iterm [$inst findITerm clk_core]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "slice_clock: [$inst getName]/clk_core is not connected"
    }
    lappend ::slice_clock_pins [list [$inst getName] [$net getName]]
    $iterm disconnect
  }
  if {[llength $::slice_clock_pins] != 4} {
    error "slice_clock: [llength $::slice_clock_pins] slice clock pins, not 4"
  }
  puts "Slice clock: [llength $::slice_clock_pins] slice clock pins taken off the clock net"
}

# Add a clock buffer at (x, y) and return its output net
proc slice_clock_buffer {master name source x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  foreach pin [$buffer getITerms] {
    if {[$pin isInputSignal]} {
      $pin connect $source
    } elseif {[$pin isOutputSignal]} {
      $pin connect $output
    }
  }
  $buffer setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
  $buffer setPlacementStatus PLACED
  return $output
}

# Read the mean slice register arrival at SS, in ps
# The slice views give it beside the Liberty. Their latest register path
# (max_clock_tree_path) would pull the top tree to the slowest slice leaf,
# 1,860 ps against a mean of about 700 ps, and leave hold repair at its buffer
# limit with -1,028 ps (runs/top_9.rst).
proc slice_clock_insertion {} {
  set path [file dirname $::env(SLICE_LEF)]/svd_slice_slow.arrival
  if {![file readable $path]} {
    error "slice_clock: no mean clock arrival $path"
  }
  set handle [open $path]
  set value [string trim [read $handle]]
  close $handle
  if {![string is double -strict $value]} {
    error "slice_clock: $path holds no number"
  }
  return $value
}

# Attach the slice clock pins after the tree
# One buffer chain on the clock input delays the whole top tree, and a trunk
# of its own carries the clock from the input to the slice pins. The chain
# grows until the top registers reach the slice registers, that is the
# arrival at a slice pin plus the mean clock arrival inside the slice.
proc slice_clock_attach {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
  if {![info exists ::slice_clock_pins]} {
    error "slice_clock: no slice clock pins were detached"
  }
  set port [$block findBTerm clk_core]
  set root [$port getNet]
  set port_box [$port getBBox]
  set px [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
  set py [expr {([$port_box yMin] + [$port_box yMax]) / 2}]

  # Move the tree behind a one-buffer chain
  set loads {}
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set first [slice_clock_buffer $master clk_core_delay_0 $root [expr {$px + 2 * $dbu}] $py]
  foreach load $loads {
    $load disconnect
    $load connect $first
  }
  set chain_end $first
  set chain_count 1

  # Run a trunk from the input to the slice pins
  # Its buffers stand at most 80 um apart along the input's row to the mean
  # slice x, then along the column to each pin, the last one beside the pin.
  set reach [expr {80.0 * $dbu}]
  set xs {}
  foreach entry $::slice_clock_pins {
    set pin [[$block findInst [lindex $entry 0]] findITerm clk_core]
    set box [$pin getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  set cx [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]

  # Start the trunk beside the input
  # repair_design does not buffer a port's net. A first trunk buffer up to
  # 80 um out left 32 fF on the input net and 0.281 ns of slew at SS
  # (runs/top_8.rst).
  set trunk [slice_clock_buffer $master slice_clk_trunk_0 $root [expr {$px + 2 * $dbu}] [expr {$py - 2 * $dbu}]]
  set run [expr {abs($cx - $px)}]
  set count [expr {max(1, int(ceil(double($run) / $reach)))}]
  for {set k 1} {$k <= $count} {incr k} {
    set x [expr {$px + ($cx > $px ? 1 : -1) * double($k) * $run / $count}]
    set trunk [slice_clock_buffer $master slice_clk_trunk_$k $trunk $x $py]
  }
  foreach entry $::slice_clock_pins {
    set inst [$block findInst [lindex $entry 0]]
    set pin [$inst findITerm clk_core]
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set run [expr {abs($y - $py) + abs($x - $cx)}]
    set count [expr {max(1, int(ceil(double($run) / $reach)))}]
    set source $trunk
    for {set k 1} {$k <= $count} {incr k} {
      set along [expr {double($k) * $run / $count}]
      set vertical [expr {abs($y - $py)}]
      if {$along <= $vertical} {
        set bx $cx
        set by [expr {$py + ($y > $py ? 1 : -1) * $along}]
      } else {
        set bx [expr {$cx + ($x > $cx ? 1 : -1) * ($along - $vertical)}]
        set by $y
      }
      set source [slice_clock_buffer $master slice_clk_[$inst getName]_$k $source $bx $by]
    }
    $pin connect $source
    puts [format "Slice clock: %s/clk_core fed through %d buffers from the trunk" [$inst getName] $count]
  }

  # Lengthen the chain until the top's registers meet the slices' registers
  set insertion [slice_clock_insertion]
  estimate_parasitics -placement
  set stage 0.0
  while {1} {
    set slices {}
    foreach entry $::slice_clock_pins {
      set pin [get_pins [lindex $entry 0]/clk_core]
      lappend slices [get_property $pin arrival_max_rise]
    }
    set target [expr {[tcl::mathop::+ {*}$slices] / double([llength $slices]) + $insertion}]
    set top [clock_balance_mean clk_core]
    puts [format "Slice clock: chain of %d, top registers %.1f ps, slice registers %.1f ps" \
      $chain_count $top $target]
    if {$top >= $target - $stage / 2 || $chain_count >= 60} {
      break
    }
    set next [slice_clock_buffer $master clk_core_delay_$chain_count $chain_end [expr {$px + 2 * $dbu}] $py]
    # Move the chain end's loads behind the new buffer
    foreach iterm [$chain_end getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[$iterm getInst] getName] eq "clk_core_delay_$chain_count"} {
        continue
      }
      $iterm disconnect
      $iterm connect $next
    }
    set chain_end $next
    incr chain_count
    estimate_parasitics -placement
    set stage [expr {[clock_balance_mean clk_core] - $top}]
  }
}
