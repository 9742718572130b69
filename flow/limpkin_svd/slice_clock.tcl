# Slice clock pins fed ahead of the top's tree

# The tree builder balances the top's registers against each slice's
# insertion delay by delay chains on the roots of its subtrees: on top run 4
# and 5, 27 buffers ahead of the free registers and 19 ahead of the clock
# gates, which split from each other about 100 ps after the clock input. The
# registers on either side then shared none of their 1.1 ns of clock path at
# SS, and the derates charged each path between them for all of it.
#
# Here the slices' clock pins are taken off the clock net before the tree is
# built, so that the tree builds the top's registers alone. Afterwards one
# chain of buffers on the clock input delays the whole tree, and a trunk of
# its own, one buffer every 80 um at most, carries the clock from the input
# to the slices' pins. The chain is as long as it takes the top's registers
# to reach the slices' registers: the arrival at a slice pin plus the mean
# clock arrival at the slice's registers.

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

# A buffer of the given master at (x, y) from net source; returns its output net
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

# Mean clock arrival at the slice's registers at the slow corner, in ps
# The slice's views give it beside the Liberty. Their latest register path
# (max_clock_tree_path) would push the top's tree to the slice's slowest
# leaf: on top run 9 that was 1,860 ps against a mean of about 700 ps, and the
# hold repair after the tree stopped at its buffer limit with -1,028 ps left.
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

  # The tree's loads on the clock input move behind a chain, first empty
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

  # Trunk from the input to the slices' pins
  # One buffer every 80 um at most along the input's row to the slices'
  # mean x, then along the column to each pin, with a buffer beside the pin.
  set reach [expr {80.0 * $dbu}]
  set xs {}
  foreach entry $::slice_clock_pins {
    set pin [[$block findInst [lindex $entry 0]] findITerm clk_core]
    set box [$pin getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  set cx [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]

  # Start the trunk beside the input
  # With the first trunk buffer up to 80 um out, the input's own net carried
  # 32 fF and reached 0.281 ns of slew at SS (top run 8), and repair_design
  # does not buffer a port's net.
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
