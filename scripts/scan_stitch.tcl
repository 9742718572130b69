# Scan chain stitching

# Read the scan settings
# SCAN_CLOCKS lists the clock ports in the order their chains take the
# scan_in bits, starting at SCAN_FIRST_BIT. SCAN_SYNC_FIRST holds name patterns
# of synchronizer first stages, and every pattern must match a flop.
foreach name {SCAN_CHAINS SCAN_FIRST_BIT SCAN_CLOCKS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "scan_stitch: $name is not set"
  }
}
set ::scan_chain_count $::env(SCAN_CHAINS)
set ::scan_first_bit $::env(SCAN_FIRST_BIT)
set ::scan_clocks $::env(SCAN_CLOCKS)
set ::scan_sync_patterns [expr {[info exists ::env(SCAN_SYNC_FIRST)] ? $::env(SCAN_SYNC_FIRST) : ""}]
if {[info exists ::env(SCAN_CHAIN_FILE)] && $::env(SCAN_CHAIN_FILE) ne ""} {
  set ::scan_chain_file $::env(SCAN_CHAIN_FILE)
} else {
  set ::scan_chain_file $::env(RESULTS_DIR)/scan_chains.txt
}
set ::scan_buffer_master BUFx2_ASAP7_75t_L

set ::scan_block [ord::get_db_block]
set ::scan_dbu [$::scan_block getDbUnitsPerMicron]
set ::scan_clock_cache [dict create]

proc scan_fail {message} {
  error "scan_stitch: $message"
}

proc scan_signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc scan_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_port_center {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return ""
}

# Trace a clock pin back to its port through buffers, inverters and gates
# Returns the port name and the number of inversions on the way.
proc scan_trace_clock {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set path {}
  set inversions 0
  set found ""
  for {set depth 0} {$depth < 64} {incr depth} {
    set key [$net getName]
    if {[dict exists $::scan_clock_cache $key]} {
      lassign [dict get $::scan_clock_cache $key] port more
      set found [list $port [expr {$inversions + $more}]]
      break
    }
    lappend path [list $key $inversions]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set found [list [$bterm getName] $inversions]
      }
    }
    if {$found ne ""} {
      break
    }
    set driver [scan_driver $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set next [$inst findITerm CLK]
    } else {
      set inputs [scan_signal_inputs $inst]
      if {[llength $inputs] != 1} {
        break
      }
      set next [lindex $inputs 0]
      if {[regexp {^(INV|CKINV)} $master]} {
        incr inversions
      }
    }
    set net [$next getNet]
    if {$net eq "NULL"} {
      break
    }
  }
  if {$found eq ""} {
    return ""
  }

  # Remember every net on the way
  lassign $found port total
  foreach step $path {
    lassign $step key before
    dict set ::scan_clock_cache $key [list $port [expr {$total - $before}]]
  }
  return $found
}

# Find the flop whose D input a flop's output reaches through buffers
proc scan_successor {flop} {
  set nets [list [[$flop findITerm QN] getNet]]
  set found {}
  for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$inst eq $flop || ![$iterm isInputSignal]} {
          continue
        }
        set master [[$inst getMaster] getName]
        if {[regexp {^SDF[HL]x} $master]} {
          if {[[$iterm getMTerm] getName] eq "D" && $inst ni $found} {
            lappend found $inst
          }
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  if {[llength $found] == 1} {
    return [lindex $found 0]
  }
  return ""
}

# Walk a strip of flops in an even number of bands
# The walk leaves from the side nearer the scan ports and comes back to it, so
# both ends of a chain lie by its ports. Bands are about sqrt(3 A / N) high,
# which balances the steps along a band against the steps across it for evenly
# spread flops.
proc scan_loop {flops port_x} {
  set points {}
  set x_min inf
  set x_max -inf
  set y_min inf
  set y_max -inf
  foreach flop $flops {
    lassign [scan_center $flop] x y
    lappend points [list $flop $x $y]
    set x_min [expr {min($x_min, $x)}]
    set x_max [expr {max($x_max, $x)}]
    set y_min [expr {min($y_min, $y)}]
    set y_max [expr {max($y_max, $y)}]
  }
  set width [expr {max(1.0, double($x_max - $x_min))}]
  set height [expr {max(1.0, double($y_max - $y_min))}]
  set pitch [expr {max(0.27 * $::scan_dbu, sqrt(3.0 * $width * $height / [llength $flops]))}]
  set band_count [expr {max(2, 2 * int(round($height / (2.0 * $pitch))))}]
  set band [expr {$height / $band_count}]
  set bands [dict create]
  foreach point $points {
    set index [expr {min($band_count - 1, int(([lindex $point 2] - $y_min) / $band))}]
    dict lappend bands $index $point
  }
  set away [expr {abs($port_x - $x_min) <= abs($port_x - $x_max)}]
  set order {}
  for {set index 0} {$index < $band_count} {incr index} {
    if {![dict exists $bands $index]} {
      continue
    }
    set sorted [lsort -real -index 1 [dict get $bands $index]]
    if {!$away} {
      set sorted [lreverse $sorted]
    }
    foreach point $sorted {
      lappend order [lindex $point 0]
    }
    set away [expr {!$away}]
  }
  return $order
}

# Cut a domain into strips of equal flop count by height
proc scan_strips {flops count} {
  set points {}
  foreach flop $flops {
    lappend points [list $flop [lindex [scan_center $flop] 1]]
  }
  set sorted [lmap point [lsort -real -index 1 $points] {lindex $point 0}]
  set strips {}
  set start 0
  set size [llength $sorted]
  for {set index 0} {$index < $count} {incr index} {
    set length [expr {($size - $start) / ($count - $index)}]
    lappend strips [lrange $sorted $start [expr {$start + $length - 1}]]
    set start [expr {$start + $length}]
  }
  return $strips
}

proc scan_distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc scan_wire_length {chain} {
  set total 0
  set previous ""
  foreach flop $chain {
    set point [scan_center $flop]
    if {$previous ne ""} {
      set total [expr {$total + [scan_distance $previous $point]}]
    }
    set previous $point
  }
  return [expr {double($total) / $::scan_dbu}]
}

proc scan_port {name} {
  set bterm [$::scan_block findBTerm $name]
  if {$bterm eq "NULL"} {
    scan_fail "no port $name"
  }
  return $bterm
}

# Collect the scan flops and their clock domains
set flops {}
set plain {}
set unknown {}
set domains [dict create]
foreach inst [$::scan_block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^SDF([HL])x} $master -> edge]} {
    lappend flops $inst
    set trace [scan_trace_clock [$inst findITerm CLK]]
    if {$trace eq ""} {
      lappend unknown "[$inst getName] (clock not traced to a port)"
      continue
    }
    lassign $trace port inversions
    set falling [expr {($edge eq "L") ^ ($inversions % 2)}]
    set domain [expr {$falling ? "$port:fall" : $port}]
    if {$domain ni $::scan_clocks} {
      lappend unknown "[$inst getName] ($domain)"
      continue
    }
    dict lappend domains $domain $inst
  } elseif {[regexp {^(DFF|DHL|DLL|ASYNC_DFF)} $master]} {
    lappend plain "[$inst getName] ($master)"
  }
}
puts "Scan stitch: [llength $flops] scan flops"
foreach {what list} [list "flops without a scan twin" $plain "flops of unknown clock domain" $unknown] {
  if {[llength $list]} {
    foreach line [lrange $list 0 19] {
      puts "  $line"
    }
    scan_fail "[llength $list] $what"
  }
}
foreach domain $::scan_clocks {
  if {![dict exists $domains $domain]} {
    scan_fail "no flop on clock $domain"
  }
  puts "Scan stitch: [llength [dict get $domains $domain]] flops on $domain"
}

# Share the chains among the domains by flop count
# Each domain gets at least one chain, the rest go by largest remainder.
set domain_count [llength $::scan_clocks]
if {$::scan_chain_count < $domain_count} {
  scan_fail "$::scan_chain_count chains for $domain_count clock domains"
}
set total [llength $flops]
set shares [dict create]
set spare [expr {$::scan_chain_count - $domain_count}]
set remainders {}
foreach domain $::scan_clocks {
  set exact [expr {double($spare) * [llength [dict get $domains $domain]] / $total}]
  dict set shares $domain [expr {1 + int($exact)}]
  lappend remainders [list $domain [expr {$exact - int($exact)}]]
}
set left [expr {$::scan_chain_count}]
foreach domain $::scan_clocks {
  set left [expr {$left - [dict get $shares $domain]}]
}
foreach item [lsort -real -decreasing -index 1 $remainders] {
  if {$left <= 0} {
    break
  }
  dict incr shares [lindex $item 0]
  incr left -1
}

# Find the synchronizer first stages and their second stages
set first_stages [dict create]
foreach pattern $::scan_sync_patterns {
  set matched 0
  foreach flop $flops {
    if {[string match $pattern [$flop getName]]} {
      dict set first_stages $flop [scan_successor $flop]
      incr matched
    }
  }
  if {!$matched} {
    scan_fail "synchronizer pattern $pattern matches no scan flop"
  }
}
dict for {flop successor} $first_stages {
  set next [expr {$successor eq "" ? "no single flop" : [$successor getName]}]
  puts "Scan stitch: synchronizer first stage [$flop getName] feeds $next"
}

# Cut each domain into balanced chains and order each one
set chains {}
set bit $::scan_first_bit
foreach domain $::scan_clocks {
  foreach strip [scan_strips [dict get $domains $domain] [dict get $shares $domain]] {
    set in_point [scan_port_center [scan_port "scan_in\[$bit\]"]]
    set out_point [scan_port_center [scan_port "scan_out\[$bit\]"]]
    if {$in_point eq "" || $out_point eq ""} {
      scan_fail "scan_in\[$bit\] or scan_out\[$bit\] has no pin shape"
    }
    set chain [scan_loop $strip [expr {([lindex $in_point 0] + [lindex $out_point 0]) / 2}]]

    # Run the chain from the end nearer its input port
    set head [scan_center [lindex $chain 0]]
    set tail [scan_center [lindex $chain end]]
    if {[scan_distance $in_point $tail] + [scan_distance $head $out_point] <
        [scan_distance $in_point $head] + [scan_distance $tail $out_point]} {
      set chain [lreverse $chain]
    }
    lappend chains [list $bit $domain $chain]
    incr bit
  }
}

# Put each first stage directly ahead of its own second stage
# A first stage that feeds only its second stage, scan path included, keeps
# the synchronizer's structure, and it can then never end a chain.
dict for {flop successor} $first_stages {
  set updated {}
  foreach entry $chains {
    lassign $entry chain_bit domain chain
    set position [lsearch -exact $chain $flop]
    if {$position >= 0 && $successor ne ""} {
      set chain [lreplace $chain $position $position]
    }
    lappend updated [list $chain_bit $domain $chain]
  }
  set chains $updated
  if {$successor eq ""} {
    continue
  }
  set updated {}
  foreach entry $chains {
    lassign $entry chain_bit domain chain
    set position [lsearch -exact $chain $successor]
    if {$position >= 0} {
      set chain [linsert $chain $position $flop]
    }
    lappend updated [list $chain_bit $domain $chain]
  }
  set chains $updated
}

# Move a first stage without a single successor off the chain's end
set updated {}
foreach entry $chains {
  lassign $entry chain_bit domain chain
  set last [lindex $chain end]
  if {[dict exists $first_stages $last]} {
    set chain [linsert [lrange $chain 0 end-1] 0 $last]
  }
  if {[dict exists $first_stages [lindex $chain end]]} {
    scan_fail "scan_out\[$chain_bit\] would be driven by first stage [[lindex $chain end] getName]"
  }
  lappend updated [list $chain_bit $domain $chain]
}
set chains $updated

# Connect each chain from its input port through the flops to its output port
set buffer_master [[ord::get_db] findMaster $::scan_buffer_master]
if {$buffer_master eq "NULL"} {
  scan_fail "no master $::scan_buffer_master"
}
set removed_ties 0
set added_buffers 0
foreach entry $chains {
  lassign $entry chain_bit domain chain
  set in_port [scan_port "scan_in\[$chain_bit\]"]
  set out_port [scan_port "scan_out\[$chain_bit\]"]

  # Take the input net, past a port buffer if the flow added one
  set source [$in_port getNet]
  if {$source eq "NULL"} {
    set source [odb::dbNet_create $::scan_block "scan_in\[$chain_bit\]"]
    $in_port connect $source
  }
  set loads [$source getITerms]
  if {[llength $loads] == 1 && [regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set port_buffer [[lindex $loads 0] getInst]
    set source [[$port_buffer findITerm Y] getNet]
  } elseif {[llength $loads] > 0} {
    scan_fail "scan_in\[$chain_bit\] already has [llength $loads] loads"
  }

  # Chain the flops
  foreach flop $chain {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $source
    set qn [$flop findITerm QN]
    set source [$qn getNet]
    if {$source eq "NULL"} {
      set source [odb::dbNet_create $::scan_block "[$flop getName]_scan_qn"]
      $qn connect $source
    }
  }

  # Replace the tie on the output port with the chain's end
  set port_net [$out_port getNet]
  if {$port_net eq "NULL"} {
    scan_fail "scan_out\[$chain_bit\] has no net"
  }
  set driver [scan_driver $port_net]
  set tie ""
  if {$driver ne "" && [regexp {^TIE} [[[$driver getInst] getMaster] getName]]} {
    set tie [$driver getInst]
    $driver disconnect
    set buffer [odb::dbInst_create $::scan_block $buffer_master "scan_out_buffer_$chain_bit"]
    lassign [scan_port_center $out_port] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr added_buffers
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $port_net
  } elseif {$driver ne "" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    set tie_net [$input getNet]
    set tie_driver [expr {$tie_net eq "NULL" ? "" : [scan_driver $tie_net]}]
    if {$tie_driver eq "" || ![regexp {^TIE} [[[$tie_driver getInst] getMaster] getName]]} {
      scan_fail "scan_out\[$chain_bit\] is not held by a tie cell"
    }
    set tie [$tie_driver getInst]
    $input disconnect
    $input connect $source
  } else {
    scan_fail "scan_out\[$chain_bit\] is not held by a tie cell"
  }

  # Remove the tie once nothing else reads it
  if {$tie ne ""} {
    set readers 0
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        incr readers [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      }
    }
    if {$readers == 0} {
      foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          set net [$iterm getNet]
          $iterm disconnect
          if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
          }
        }
      }
      odb::dbInst_destroy $tie
      incr removed_ties
    }
  }
}
puts "Scan stitch: $removed_ties tie cells removed, $added_buffers port buffers added"

# Connect the supplies of the new buffers
if {$added_buffers} {
  global_connect
}

# Walk every chain in the netlist and account for every flop
set visited [dict create]
foreach entry $chains {
  lassign $entry chain_bit domain chain
  set net [[scan_port "scan_in\[$chain_bit\]"] getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [[[lindex $loads 0] getMTerm] getName] ne "SI"} {
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  set length 0
  while 1 {
    set next ""
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI" && [regexp {^SDF} [[[$iterm getInst] getMaster] getName]]} {
        if {$next ne ""} {
          scan_fail "net [$net getName] feeds two scan inputs"
        }
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} {
      break
    }
    if {[dict exists $visited $next]} {
      scan_fail "[$next getName] is reached twice"
    }
    dict set visited $next $chain_bit
    incr length
    set net [[$next findITerm QN] getNet]
  }
  set end [lindex $chain end]
  set out_driver [scan_driver [[scan_port "scan_out\[$chain_bit\]"] getNet]]
  if {$out_driver eq "" || [[[$out_driver getInst] findITerm A] getNet] ne $net || $net ne [[$end findITerm QN] getNet]} {
    scan_fail "scan_out\[$chain_bit\] is not driven from [$end getName]"
  }
  if {$length != [llength $chain]} {
    scan_fail "chain on scan_in\[$chain_bit\] walks $length flops, [llength $chain] planned"
  }
}
if {[dict size $visited] != [llength $flops]} {
  set missing {}
  foreach flop $flops {
    if {![dict exists $visited $flop]} {
      lappend missing [$flop getName]
    }
  }
  puts "  [join [lrange $missing 0 19] "\n  "]"
  scan_fail "[llength $missing] scan flops are on no chain"
}

# Report the chains and write the chain file
file mkdir [file dirname $::scan_chain_file]
set stream [open $::scan_chain_file w]
puts $stream "# Scan chains of [$::scan_block getName], written by scripts/scan_stitch.tcl"
puts $stream "# chain <scan_in bit> <scan_out bit> <clock> <length>, then the flops from scan_in to scan_out"
puts "Scan stitch: chain  clock      length  wire um  first flop / last flop"
foreach entry $chains {
  lassign $entry chain_bit domain chain
  puts [format "Scan stitch: %5d  %-9s %7d %8.0f  %s / %s" $chain_bit $domain [llength $chain] \
    [scan_wire_length $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  puts $stream "chain $chain_bit $chain_bit $domain [llength $chain]"
  foreach flop $chain {
    puts $stream "  [$flop getName]"
  }
}
close $stream
puts "Scan stitch: [llength $chains] chains, [llength $flops] flops, written to $::scan_chain_file"
