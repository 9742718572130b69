# Split the word clock gates' nets of the slots' bank trees
#
# The tree builder clusters the word clock gates behind each slot's bank
# clock gate as it clusters registers: on slice run 16 each of the 48 leaf
# nets of those trees drove 10 to 20 word gates over about 50 by 60 um, was
# routed on M4 and M5 at 130 to 230 um, and gave the gates' clock pins up to
# 137.9 ps of slew at TT against the 50 ps limit (runs/slice_16.rst). The
# trunk's stage length of 45 um (doc/floorplan.rst) holds for one load at a
# stage's end. Each such net is therefore split: its clock gate loads are
# cut in halves across the longer side of their box until a group has at
# most clock_split_loads gates within clock_split_reach um (half perimeter),
# and each group gets a buffer at its centre. Every gate of a split net then
# has one buffer more to its clock, so the branches of a net stay equal; the
# repair after the tree sees the added latency. ORFS sources the hook that
# reads this file inside a procedure, so the settings are global by name.

set ::clock_split_loads 4
set ::clock_split_reach 30.0
set ::clock_split_cell BUFx12f_ASAP7_75t_L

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

# Split every clock net with more than clock_split_loads clock gate loads,
# or whose gates lie further apart than clock_split_reach. Returns the
# number of buffers added.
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
    # Only nets above the leaf buffers: clock buffers, inverters (the tree's
    # CKINVDC dummy loads too), delay cells and clock gates as loads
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
      # The new net is the one on the group's first gate now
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

# Split the tree's nets whose buffer loads see too slow a transition
#
# The tree builder's H-tree ends each branch with one BUFx24 that drives all
# leaf buffers of its branch. On slice run 16 three such nets left 36 tree
# buffer inputs over the 100 ps transition limit at TT on the extracted clock
# wires (clknet_5_31__leaf_clk_core_regs: 24 leaf BUFx24 from one BUFx24 at
# the corner of their box, worst 149.1 ps; clknet_5_15__leaf_clk_core_regs:
# nine leaf buffers in a column 45 to 80 um from their driver;
# runs/slice_16.rst). The wire estimate on the trunk layer gave the same worst
# figure (151.1 ps) before routing, so the estimate finds them. Each net with
# a buffer, inverter or delay cell input over clock_split_slew ps on the
# estimate (both corners) is split as the word gates' nets are: its loads are
# cut in halves until a group has at most clock_split_tree_loads within
# clock_split_reach um, and each group, a single one too, gets a buffer at
# its centre, so that the long wire from the driver carries one input per
# group. Copying the driver instead moved the long wire onto the parent net
# (first start of slice run 17, runs/slice_17.rst). Every load of a split
# net gets one buffer more, so its branches stay equal. Returns the number of
# buffers added.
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
