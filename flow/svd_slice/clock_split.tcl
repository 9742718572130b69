# Slice clock net splits

# Set the split limits
# The settings are global by name, because ORFS sources the hook that reads
# this file inside a procedure.
set ::clock_split_loads 4
set ::clock_split_reach 30.0
set ::clock_split_cell BUFx12f_ASAP7_75t_L

# Group load points by halving
# The points are cut in halves across the longer side of their box until a
# group has at most loads points within reach um, half perimeter.
proc clock_split_groups {points {loads ""} {reach ""}} {
  if {$loads eq ""} {
    set loads $::clock_split_loads
  }
  if {$reach eq ""} {
    set reach $::clock_split_reach
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $points] <= $loads && $width + $height <= $reach} {
    return [list $points]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $index $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [clock_split_groups [lrange $sorted 0 [expr {$half - 1}]] $loads $reach] \
                 [clock_split_groups [lrange $sorted $half end] $loads $reach]]
}

# Split the word clock gate nets
# A clock net above the leaf buffers is split when it has more than
# clock_split_loads clock gates or they lie more than clock_split_reach apart.
# The tree builder clusters the word clock gates behind each bank clock gate
# as it clusters registers, and each such net reached 10 to 20 gates over
# about 50 by 60 um. The gates saw up to 137.9 ps of clock slew at TT against
# the 50 ps limit (runs/slice_16.rst), because the 45 um trunk stage of
# doc/floorplan.rst holds only for one load at its end. Each group gets a
# buffer at its centre. Every gate of a split net has one buffer more to its
# clock, so the branches stay equal. Returns the number of buffers added.
proc clock_split_gate_nets {} {
  global clock_split_loads clock_split_reach clock_split_cell
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set added 0
  set split_nets 0
  set candidates {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    # Skip nets below the leaf buffers
    # A net above them loads only buffers, inverters (CKINVDC dummies too),
    # delay cells and clock gates.
    set above 1
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm getIoType] eq "INPUT" && ([$master isBlock] || ![regexp {^(BUF|INV|CKINV|HB\d|ICG)} [$master getName]])} {
        set above 0
      }
    }
    if {!$above} {
      continue
    }
    set gates {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
          error "clock_split: no location for [[$iterm getInst] getName]"
        }
        lappend gates [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" \
                         [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      }
    }
    if {[llength $gates] < 2} {
      continue
    }
    lappend candidates [list [$net getName] $gates]
  }
  foreach candidate $candidates {
    lassign $candidate net_name gates
    set groups [clock_split_groups $gates]
    if {[llength $groups] < 2} {
      continue
    }
    incr split_nets
    foreach group $groups {
      set pins [lmap point $group {get_pins [lindex $point 0]}]
      set xs [lmap point $group {lindex $point 1}]
      set ys [lmap point $group {lindex $point 2}]
      set x [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2.0}]
      set y [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2.0}]
      insert_buffer -buffer_cell $clock_split_cell -net [get_nets $net_name] -load_pins $pins \
        -location [list $x $y] -buffer_name clksplit -net_name clksplit_net
      # Find the new net on the first gate
      set gate_pin [lindex $group 0 0]
      set gate_name [string range $gate_pin 0 [expr {[string last / $gate_pin] - 1}]]
      set pin_name [string range $gate_pin [expr {[string last / $gate_pin] + 1}] end]
      set out [[[$block findInst $gate_name] findITerm $pin_name] getNet]
      if {$out eq "NULL" || [$out getName] eq $net_name} {
        error "clock_split: no buffer was inserted on $net_name"
      }
      $out setSigType CLOCK
      incr added
    }
  }
  puts "clock_split: $split_nets clock nets split, $added buffers added"
  return $added
}

# Split tree nets with slow buffer inputs
# The H-tree ends each branch with one BUFx24 that drives every leaf buffer of
# the branch, and such nets left 36 tree buffer inputs over the 100 ps limit
# at TT on the extracted clock (runs/slice_16.rst). The estimate on the trunk
# layer gives the same worst figure, 151.1 against 149.1 ps
# (runs/slice_17.rst), so a net is split when a buffer, inverter or delay cell
# input is over clock_split_slew ps on the estimate at either corner. Its
# loads are grouped as the word gates are, with clock_split_tree_loads to a
# group, and every group, a single one too, gets a buffer at its centre. The
# long wire from the driver then carries one input per group, and every load
# has one buffer more, so the branches stay equal. Copying the driver instead
# only moves the long wire onto the parent net (runs/slice_17.rst). Returns
# the number of buffers added.
set ::clock_split_slew 90.0
set ::clock_split_tree_loads 6

proc clock_split_tree_buffers {} {
  global clock_split_slew clock_split_tree_loads clock_split_reach clock_split_cell
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set candidates {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set points {}
    set buffers 1
    set driven 0
    set worst 0.0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isOutputSignal]} {
        set driven [regexp {^BUF} [$master getName]]
      } elseif {[$iterm isInputSignal]} {
        if {[$master isBlock] || ![regexp {^(BUF|INV|CKINV|HB\d)} [$master getName]]} {
          set buffers 0
          break
        }
        set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set slew [get_property [get_pins $pin_name] slew_max]
        if {$slew > $worst} {
          set worst $slew
        }
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
          error "clock_split: no location for $pin_name"
        }
        lappend points [list $pin_name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      }
    }
    if {$buffers && $driven && [llength $points] > 0 && $worst > $clock_split_slew} {
      lappend candidates [list [$net getName] $points $worst]
    }
  }
  set added 0
  foreach candidate $candidates {
    lassign $candidate net_name points worst
    set groups [clock_split_groups $points $clock_split_tree_loads $clock_split_reach]
    puts [format "clock_split: %s: %d buffer loads, worst input %.1f ps, %d groups" \
            $net_name [llength $points] $worst [llength $groups]]
    foreach group $groups {
      set pins [lmap point $group {get_pins [lindex $point 0]}]
      set xs [lmap point $group {lindex $point 1}]
      set ys [lmap point $group {lindex $point 2}]
      set x [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2.0}]
      set y [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2.0}]
      insert_buffer -buffer_cell $clock_split_cell -net [get_nets $net_name] -load_pins $pins \
        -location [list $x $y] -buffer_name clksplit -net_name clksplit_net
      set load_pin [lindex $group 0 0]
      set inst_name [string range $load_pin 0 [expr {[string last / $load_pin] - 1}]]
      set pin_name [string range $load_pin [expr {[string last / $load_pin] + 1}] end]
      set out [[[$block findInst $inst_name] findITerm $pin_name] getNet]
      if {$out eq "NULL" || [$out getName] eq $net_name} {
        error "clock_split: no buffer was inserted on $net_name"
      }
      $out setSigType CLOCK
      incr added
    }
  }
  puts "clock_split: [llength $candidates] tree nets split, $added buffers added"
  if {$added > 0} {
    estimate_parasitics -placement
  }
  return $added
}
