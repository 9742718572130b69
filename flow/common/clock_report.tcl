# Clock trunk and latency on the global route


# Read the trunk layers and stage reach
set trunk_layers $::env(CLOCK_TRUNK_LAYERS)
set stage_reach $::env(CLOCK_STAGE_REACH)
set tech [[ord::get_db] getTech]
# Number the trunk and routing layers
# The router indexes its per-layer lengths by the technology layer number,
# which counts cut and implant layers too (M4 is 17 in ASAP7).
set trunk_numbers {}
set routing_numbers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend routing_numbers [$layer getNumber]
  }
  if {[$layer getName] in $trunk_layers} {
    lappend trunk_numbers [$layer getNumber]
  }
}

# Measure trunk nets against their span
# Wire lengths come from the wires where the clock is routed in detail, and
# from the global route elsewhere.
source [file join [file dirname [file normalize [info script]]] clock_nets.tcl]
set dbu [$block getDbUnitsPerMicron]
set trunk_span 0
set trunk_routed 0
set trunk_upper 0
set long_stages 0
set rows {}
foreach net [$block getNets] {
  if {![clock_trunk_net $net]} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xCenter]
    lappend ys [$box yCenter]
  }
  if {[llength $xs] < 2} {
    continue
  }

  # Flag stages past the planned reach
  set reach 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getIoType] eq "OUTPUT"} {
      lassign [$iterm getAvgXY] found driver_x driver_y
      foreach x $xs y $ys {
        set reach [expr {max($reach, (abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu))}]
      }
    }
  }
  if {$reach > $stage_reach} {
    incr long_stages
    puts [format "Clock report: %s reaches %.1f um from its driver" [$net getName] $reach]
  }
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                   + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  set routed 0.0
  set upper 0.0
  if {[$net getWire] ne "NULL"} {
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    $paths begin [$net getWire]
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $shape]} {
        set box [odb::dbWirePathShape_shape_get $shape]
        if {[$box isVia]} {
          continue
        }
        set dx [expr {[$box xMax] - [$box xMin]}]
        set dy [expr {[$box yMax] - [$box yMin]}]
        set length [expr {(max($dx, $dy) - min($dx, $dy)) / double($dbu)}]
        set routed [expr {$routed + $length}]
        if {[[$box getTechLayer] getName] in $trunk_layers} {
          set upper [expr {$upper + $length}]
        }
      }
    }
  } else {
    set layer_number 0
    foreach length [grt::route_layer_lengths $net] {
      if {$layer_number in $routing_numbers} {
        set routed [expr {$routed + $length / double($dbu)}]
        if {$layer_number in $trunk_numbers} {
          set upper [expr {$upper + $length / double($dbu)}]
        }
      }
      incr layer_number
    }
  }
  set trunk_span [expr {$trunk_span + $span}]
  set trunk_routed [expr {$trunk_routed + $routed}]
  set trunk_upper [expr {$trunk_upper + $upper}]
  lappend rows [list [$net getName] $span $routed $upper]
}
puts [format "Clock report: trunk nets %d, span %.0f um, routed %.0f um (%.2f), on %s %.1f%%" \
  [llength $rows] $trunk_span $trunk_routed [expr {$trunk_routed / max($trunk_span, 1.0)}] [join $trunk_layers " and "] \
  [expr {100.0 * $trunk_upper / max($trunk_routed, 1.0)}]]
puts "Clock report: $long_stages trunk nets reach more than $stage_reach um from their driver"
puts [format "%-40s %9s %9s %9s" net "span um" "routed um" "trunk um"]
foreach row [lsort -real -decreasing -index 2 $rows] {
  lassign $row name span routed upper
  if {$routed > 1.5 * $span + 20 || [string match clknet_\[0-3\]_* $name]} {
    puts [format "%-40s %9.1f %9.1f %9.1f" $name $span $routed $upper]
  }
}

# Report register clock latency
foreach clock [all_clocks] {
  set latencies {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival ne "INF" && $arrival ne "-INF"} {
      lappend latencies $arrival
    }
  }
  if {[llength $latencies] == 0} {
    continue
  }
  set sorted [lsort -real $latencies]
  puts [format "Clock report: %s latency %.1f to %.1f ps (mean %.1f) at %d pins" [get_name $clock] \
    [lindex $sorted 0] [lindex $sorted end] [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}] \
    [llength $latencies]]
}
if {![info exists clock_report_slack] || $clock_report_slack} {
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}
