# Clock trunk layers, skew and insertion delay

# Read the settings
set check_name clock_tree
source [file join [file dirname [file normalize [info script]]] check_common.tcl]

set database [setting CLOCK_TREE_DATABASE]
set sdc [setting CLOCK_TREE_SDC]
set trunk_layers [setting CLOCK_TREE_LAYERS]
set target [setting CLOCK_TREE_TARGET 0.95]
set corners [setting CLOCK_TREE_CORNERS "slow typical fast"]
set views [setting CLOCK_TREE_VIEWS none]
set spef [setting CLOCK_TREE_SPEF none]
set flow_home [setting FLOW_HOME /opt/orfs/flow]
set platform $flow_home/platforms/asap7
need_file $database database
need_file $sdc SDC
if {$spef ne "none"} {
  need_file $spef SPEF
}

read_db $database
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
foreach layer $trunk_layers {
  if {[$tech findLayer $layer] eq "NULL"} {
    fail "trunk layer $layer is not in the technology"
  }
}

# Read the Liberty of one corner
# Every cell flavour of the platform is read, and for each macro its own view
# of the corner or else the platform's only view.
proc read_corner {corner} {
  global platform views block
  set code [dict get {slow SS typical TT fast FF} $corner]
  foreach flavour {LVT RVT SLVT} {
    foreach name [list AO_${flavour}_${code}_nldm_211120.lib.gz INVBUF_${flavour}_${code}_nldm_220122.lib.gz \
                    OA_${flavour}_${code}_nldm_211120.lib.gz SIMPLE_${flavour}_${code}_nldm_211120.lib.gz \
                    SEQ_${flavour}_${code}_nldm_220123.lib] {
      set path $platform/lib/NLDM/asap7sc7p5t_$name
      need_file $path "$corner liberty"
      read_liberty $path
    }
  }
  set masters {}
  foreach instance [$block getInsts] {
    if {[[$instance getMaster] isBlock]} {
      dict set masters [[$instance getMaster] getName] 1
    }
  }
  foreach master [dict keys $masters] {
    set found ""
    foreach directory $views {
      if {[file readable $directory/${master}_$corner.lib]} {
        set found $directory/${master}_$corner.lib
        break
      }
    }
    if {$found eq "" && [file readable $platform/lib/NLDM/$master.lib]} {
      set found $platform/lib/NLDM/$master.lib
    }
    if {$found eq ""} {
      fail "no $corner liberty for macro $master (searched $views and the platform)"
    }
    puts "clock_tree: $master from $found"
    read_liberty $found
  }
}

# Time one corner
# The SDC sets the aging derate from the corner's role, so each corner runs in
# its own session, started below by the first session.
if {[info exists ::env(CLOCK_TREE_CORNER)]} {
  set corner $::env(CLOCK_TREE_CORNER)
  if {$corner ni {slow typical fast}} {
    fail "unknown corner $corner"
  }
  read_corner $corner
  set ::SIGNOFF_MODE func
  set ::SIGNOFF_ROLE $corner
  set ::clock_tree_built 1
  read_sdc $sdc
  if {$spef ne "none"} {
    read_spef $spef
    puts "clock_tree: parasitics from $spef"
  } else {
    source $platform/setRC.tcl
    set_wire_rc -clock -layer [lindex $trunk_layers 0]
    estimate_parasitics -placement
    puts "clock_tree: parasitics estimated from placement, not extracted"
  }
  set_propagated_clock [all_clocks]

  foreach clock [all_clocks] {
    set name [get_name $clock]
    set latencies {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
        continue
      }
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
        continue
      }
      lappend latencies $arrival
    }
    if {[llength $latencies] == 0} {
      fail "clock $name reaches no register at $corner"
    }
    set sorted [lsort -real $latencies]
    set low [lindex $sorted 0]
    set high [lindex $sorted end]
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    puts [format "clock_tree: result %s %s %d %.1f %.1f %.1f %.1f" $name $corner [llength $latencies] \
      $low $mean $high [expr {$high - $low}]]
  }
  exit 0
}

# Sort clock nets into trunk and leaf
# A trunk net drives only clock buffers, inverters, delay cells and clock
# gates. A net with any flop, SRAM or slice clock pin among its loads is a
# leaf net.
set trunk_nets {}
set leaf_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set trunk 1
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    incr loads
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || ![regexp {^(BUF|INV|HB\d|ICG)} [$master getName]]} {
      set trunk 0
    }
  }
  if {$loads == 0} {
    continue
  }
  if {$trunk} {
    lappend trunk_nets $net
  } else {
    lappend leaf_nets $net
  }
}
if {[llength $trunk_nets] == 0} {
  fail "no clock trunk nets in $database: run the check after clock tree synthesis"
}

# Measure wire length per layer
# Each wire shape counts its length less its width, which is the centre line
# between its ends. Guides count the same way, one global-route cell short at
# each end.
proc add_length {lengths_name layer box} {
  upvar $lengths_name lengths
  set dx [expr {[$box xMax] - [$box xMin]}]
  set dy [expr {[$box yMax] - [$box yMin]}]
  dict incr lengths $layer [expr {max($dx, $dy) - min($dx, $dy)}]
}

proc net_lengths {net source_name} {
  upvar $source_name source
  set lengths {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set source routed
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $shape]} {
        set box [odb::dbWirePathShape_shape_get $shape]
        if {![$box isVia]} {
          add_length lengths [[$box getTechLayer] getName] $box
        }
      }
    }
  }
  foreach swire [$net getSWires] {
    set source routed
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        add_length lengths [[$box getTechLayer] getName] $box
      }
    }
  }
  if {[dict size $lengths] == 0} {
    foreach guide [$net getGuides] {
      set source guides
      add_length lengths [[$guide getLayer] getName] [$guide getBox]
    }
  }
  return $lengths
}

set totals {trunk {} leaf {}}
set sources {}
set unrouted 0
foreach kind {trunk leaf} nets [list $trunk_nets $leaf_nets] {
  foreach net $nets {
    set source none
    set lengths [net_lengths $net source]
    if {$source eq "none"} {
      incr unrouted
      continue
    }
    dict incr sources $source
    dict for {layer length} $lengths {
      if {[dict exists $totals $kind $layer]} {
        set length [expr {$length + [dict get $totals $kind $layer]}]
      }
      dict set totals $kind $layer $length
    }
  }
}
if {[dict size $sources] == 0} {
  fail "no clock net has wires or global-route guides in $database: run global routing first"
}
if {$unrouted > 0} {
  fail "$unrouted clock nets have neither wires nor guides"
}
set from [expr {[dict exists $sources guides] ? "global-route guides" : "routed wires"}]
if {[dict size $sources] > 1} {
  set from "routed wires ([dict get $sources routed] nets) and global-route guides ([dict get $sources guides] nets)"
}

# Report the trunk share on the trunk layers
puts "clock_tree: $database, [llength $trunk_nets] trunk nets and [llength $leaf_nets] leaf nets, lengths from $from"
puts [format "%-6s %12s %12s" layer "trunk (um)" "leaf (um)"]
set layers {}
foreach layer [lsort -unique [concat [dict keys [dict get $totals trunk]] [dict keys [dict get $totals leaf]]]] {
  lappend layers [list [[$tech findLayer $layer] getNumber] $layer]
}
set trunk_total 0
set trunk_on_layers 0
foreach layer [lmap entry [lsort -integer -index 0 $layers] {lindex $entry 1}] {
  set trunk [expr {[dict exists $totals trunk $layer] ? [dict get $totals trunk $layer] : 0}]
  set leaf [expr {[dict exists $totals leaf $layer] ? [dict get $totals leaf $layer] : 0}]
  puts [format "%-6s %12.1f %12.1f" $layer [expr {double($trunk) / $dbu}] [expr {double($leaf) / $dbu}]]
  incr trunk_total $trunk
  if {$layer in $trunk_layers} {
    incr trunk_on_layers $trunk
  }
}
if {$trunk_total == 0} {
  fail "the trunk nets have no wire length"
}
set share [expr {double($trunk_on_layers) / $trunk_total}]
set layers_ok [expr {$share >= $target}]
puts [format "clock_tree: trunk wire on %s %.1f%% (at least %.0f%%) %s" [join $trunk_layers " and "] \
  [expr {100 * $share}] [expr {100 * $target}] [expr {$layers_ok ? "PASS" : "FAIL"}]]

# Compare trunk nets with their plan
# A trunk stage is planned as the shortest rectilinear tree over its pins, and
# the minimum spanning tree, at most 1.5 times that, stands for it. The report
# gives the ratio of routed (or guided) length to that length over the trunk
# nets of 5 um or more, and the five furthest from it.
proc spanning_length {points} {
  set rest [lrange $points 1 end]
  set tree [list [lindex $points 0]]
  set total 0
  set best {}
  foreach point $rest {
    lappend best [expr {abs([lindex $point 0] - [lindex $points 0 0]) + abs([lindex $point 1] - [lindex $points 0 1])}]
  }
  while {[llength $rest] > 0} {
    set index 0
    set low [lindex $best 0]
    for {set i 1} {$i < [llength $best]} {incr i} {
      if {[lindex $best $i] < $low} {
        set low [lindex $best $i]
        set index $i
      }
    }
    incr total $low
    set added [lindex $rest $index]
    set rest [lreplace $rest $index $index]
    set best [lreplace $best $index $index]
    set i 0
    foreach point $rest {
      set distance [expr {abs([lindex $point 0] - [lindex $added 0]) + abs([lindex $point 1] - [lindex $added 1])}]
      if {$distance < [lindex $best $i]} {
        lset best $i $distance
      }
      incr i
    }
  }
  return $total
}

set ratios {}
foreach net $trunk_nets {
  set points {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend points [list $x $y]
    }
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if {$found} {
      lappend points [list $x $y]
    }
  }
  if {[llength $points] < 2} {
    continue
  }
  set planned [expr {double([spanning_length $points]) / $dbu}]
  if {$planned < 5.0} {
    continue
  }
  set source none
  set length 0
  dict for {layer value} [net_lengths $net source] {
    incr length $value
  }
  lappend ratios [list [expr {double($length) / $dbu / $planned}] [$net getName] [expr {double($length) / $dbu}] $planned]
}
if {[llength $ratios] > 0} {
  set sorted [lsort -real -index 0 $ratios]
  set count [llength $sorted]
  set long 0
  foreach entry $sorted {
    if {[lindex $entry 0] > 1.5} {
      incr long
    }
  }
  puts [format "clock_tree: %d trunk nets of 5 um or more planned; routed over planned median %.2f, 95th percentile %.2f, %d over 1.5" \
    $count [lindex $sorted [expr {$count / 2}] 0] [lindex $sorted [expr {int(0.95 * ($count - 1))}] 0] $long]
  foreach entry [lrange [lreverse $sorted] 0 4] {
    puts [format "  %-44s %7.1f um routed, %6.1f um planned (%.2f)" [lindex $entry 1] [lindex $entry 2] [lindex $entry 3] [lindex $entry 0]]
  }
}

# Report skew and insertion delay at each corner
set results {}
foreach corner $corners {
  puts "clock_tree: timing at $corner"
  flush stdout
  set ::env(CLOCK_TREE_CORNER) $corner
  set openroad [setting OPENROAD openroad]
  if {[catch {exec $openroad -no_splash -exit -threads [setting CLOCK_TREE_THREADS 4] [info script] 2>@1} output]} {
    puts $output
    fail "the $corner session failed"
  }
  set found 0
  foreach line [split $output "\n"] {
    if {[regexp {^clock_tree: result (\S+) (\S+) (\d+) (\S+) (\S+) (\S+) (\S+)$} $line -> clock at sinks low mean high skew]} {
      lappend results [list $clock $at $sinks $low $mean $high $skew]
      incr found
    } elseif {[regexp {^clock_tree: (parasitics|.* from )} $line]} {
      puts "  [string range $line 12 end]"
    }
  }
  if {$found == 0} {
    puts $output
    fail "the $corner session reported no clock"
  }
}
unset ::env(CLOCK_TREE_CORNER)

puts [format "%-10s %-8s %7s %10s %10s %10s %9s" clock corner sinks "min (ps)" "mean (ps)" "max (ps)" "skew (ps)"]
foreach row $results {
  puts [format "%-10s %-8s %7d %10.1f %10.1f %10.1f %9.1f" {*}$row]
}
puts "clock_tree: latency is the late arrival of the rising edge at each register and macro clock pin"

if {!$layers_ok} {
  puts "CLOCK_TREE FAIL"
  exit 1
}
puts "CLOCK_TREE PASS"
exit 0
