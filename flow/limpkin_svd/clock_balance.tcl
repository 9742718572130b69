# Register clock balanced against the core clock

# Latency and buffer helpers

# Average a clock's register latency
# Clock gates, slices and SRAMs are left out. A gate name limits the mean to
# the registers behind that gate, and "free" to those behind none.
proc clock_balance_mean {clock {gate ""}} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set ref [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $ref] || [string match svd_slice* $ref] || [string match fakeram* $ref]} {
      continue
    }
    if {$gate ne "" && [clock_balance_gate_of $pin] ne $gate} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
      continue
    }
    set sum [expr {$sum + $arrival}]
    incr count
  }
  if {$count == 0} {
    error "clock_balance: clock $clock reaches no register"
  }
  return [expr {$sum / $count}]
}

# Buffer a net's loads, or only the listed ones
proc clock_balance_insert {net master name {loads {}}} {
  set block [ord::get_db_block]
  if {[llength $loads] == 0} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
  }
  if {[llength $loads] == 0} {
    error "clock_balance: net [$net getName] has no load"
  }
# Place the buffer at the first load
  set box [[[lindex $loads 0] getInst] getBBox]
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  foreach load $loads {
    $load disconnect
    $load connect $output
  }
  foreach pin [$buffer getITerms] {
    if {[$pin isInputSignal]} {
      $pin connect $net
    } elseif {[$pin isOutputSignal]} {
      $pin connect $output
    }
  }
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  return $output
}

# Find the clock gate ahead of a register
# Buffers, inverters and delay cells are traced through, and "free" means no
# gate. ::clock_balance_gate_inst keeps each gate's instance.
proc clock_balance_gate_of {pin} {
  set pin_name [get_full_name $pin]
  if {[info exists ::clock_balance_gate($pin_name)]} {
    return $::clock_balance_gate($pin_name)
  }
  set gate free
  while {1} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      break
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} {
      break
    }
    set inst [get_cells -of_objects $driver]
    set master [get_property $inst ref_name]
    if {[string match ICG* $master]} {
      set gate [get_full_name $inst]
      set ::clock_balance_gate_inst($gate) [sta::sta_to_db_inst $inst]
      break
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      break
    }
    set pin [get_pins -of_objects $inst -filter "direction==input"]
    if {[llength $pin] != 1} {
      break
    }
  }
  set ::clock_balance_gate($pin_name) $gate
  return $gate
}

# Balance gated registers against free ones
# The tree builder treats each clock gate as a sink and builds the tree
# behind it on its own, which left gated registers up to 175 ps ahead of the
# free registers of the same clock at FF (runs/top_5.rst). A buffer chain
# ahead of each early gate's clock pin brings its registers to the mean of
# the free registers, within half a buffer.
proc clock_balance_gates {clock master} {
  set block [ord::get_db_block]
  set target [clock_balance_mean $clock free]
  set gates {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set ref [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $ref] || [string match svd_slice* $ref] || [string match fakeram* $ref]} {
      continue
    }
    set gate [clock_balance_gate_of $pin]
    if {$gate ne "free"} {
      dict set gates $gate 1
    }
  }
  set stage 27.0
  set added 0
  foreach gate [dict keys $gates] {
    set mean [clock_balance_mean $clock $gate]
    set count [expr {int(round(($target - $mean) / $stage))}]
    if {$count <= 0} {
      continue
    }
    set inst $::clock_balance_gate_inst($gate)
    set pin [$inst findITerm CLK]
    set net [$pin getNet]
    for {set k 0} {$k < $count} {incr k} {
      set net [clock_balance_insert $net $master "gate_balance_${k}_$gate" [list $pin]]
    }
    incr added $count
    puts [format "Clock balance: %s gate %s %.1f ps against %.1f ps, %d buffers" $clock $gate $mean $target $count]
  }
  estimate_parasitics -placement
  puts [format "Clock balance: %s, %d buffers ahead of %d gates" $clock $added [dict size $gates]]
}

# Delay clk_reg to the core clock's latency
# clk_reg is the SoC's divide-by-2 of clk_core with rising edges aligned at
# the ports, and paths between the two are timed as related. The tree builder
# balances each clock on its own, while the clk_core registers are delayed to
# the slice insertion delay. Unbalanced, the clk_reg tree is about 600 ps
# early at SS and the command toggle into clk_core misses setup by 286.8 ps
# (runs/top_5.rst). A buffer chain on the clk_reg input net delays the whole
# tree until its mean register latency is that of clk_core.
proc clock_balance {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
  if {$master eq "NULL"} {
    error "clock_balance: no BUFx24_ASAP7_75t_L"
  }
  set port [$block findBTerm clk_reg]
  if {$port eq "NULL"} {
    error "clock_balance: no port clk_reg"
  }
  set net [$port getNet]
  estimate_parasitics -placement
  foreach clock {clk_core clk_reg clk_fab} {
    clock_balance_gates $clock $master
  }
  set core [clock_balance_mean clk_core]
  set reg [clock_balance_mean clk_reg]
  puts [format "Clock balance: mean register latency clk_core %.1f ps, clk_reg %.1f ps" $core $reg]
  # Add buffers one at a time while the register clock is early by more than
  # half the last buffer's delay, at most 60
  set index 0
  set stage 0.0
  while {$index < 60 && $core - $reg > $stage / 2} {
    set net [clock_balance_insert $net $master "clk_reg_balance_$index"]
    incr index
    estimate_parasitics -placement
    set before $reg
    set reg [clock_balance_mean clk_reg]
    set stage [expr {$reg - $before}]
    if {$stage <= 0} {
      error "clock_balance: buffer $index did not delay clk_reg"
    }
  }
  puts [format "Clock balance: %d buffers on clk_reg, mean register latency clk_core %.1f ps, clk_reg %.1f ps" \
    $index $core $reg]
  clock_balance_ports $master $::env(CLOCK_PORT_TOLERANCE)
}

# Find the registers on port paths
# A register counts when an input port reaches one of its inputs, or its
# output reaches an output port, through combinational cells only. Slices,
# SRAMs and clock gates end the search and are left out.
proc clock_balance_port_registers {} {
  set block [ord::get_db_block]
  set found [dict create]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    set seen [dict create]
    set nets [list $net]
    while {[llength $nets] > 0} {
      set net [lindex $nets end]
      set nets [lrange $nets 0 end-1]
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {($forward && ![$iterm isInputSignal]) || (!$forward && ![$iterm isOutputSignal])} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [string match ICG* [$master getName]]} {
          continue
        }
        if {[$master isSequential]} {
          dict set found [$inst getName] $inst
          continue
        }
        foreach other [$inst getITerms] {
          set next [$other getNet]
          if {$next ne "NULL" && (($forward && [$other isOutputSignal]) || (!$forward && [$other isInputSignal]))} {
            lappend nets $next
          }
        }
      }
    }
  }
  return [dict values $found]
}

# Balance port registers against their clock
# Port budgets count from the mean clock arrival at the registers, and a
# register on a port path may stand at most 62.5 ps from that mean. The tree
# builder balances a leaf against its own subtree, not against the slice
# latency that the top registers are delayed to, which left the core reset
# synchronizer by its west-edge pin 84.9 ps early at SS (runs/top_11.rst).
# Each leaf net whose port registers are early by more than the tolerance
# gets buffers ahead of their clock pins, one at a time and at most six, until
# they are within half a buffer's delay.
proc clock_balance_ports {master tolerance} {
  set groups [dict create]
  foreach inst [clock_balance_port_registers] {
    set clock_pin ""
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        set clock_pin $iterm
      }
    }
    if {$clock_pin eq "" || [$clock_pin getNet] eq "NULL"} {
      continue
    }
    dict lappend groups [[$clock_pin getNet] getName] $clock_pin
  }
  set added 0
  foreach clock {clk_core clk_reg clk_fab} {
    set target [clock_balance_mean $clock]
    dict for {net_name pins} $groups {
      set sta_pins [lmap pin $pins {sta::find_pin [$pin getName]}]
      if {"NULL" in $sta_pins || "" in $sta_pins} {
        error "clock_balance: a port register's clock pin on $net_name is not in the timing graph"
      }
      if {[lsearch -exact [lmap c [get_property [lindex $sta_pins 0] clocks] {get_name $c}] $clock] < 0} {
        continue
      }
      set mean [clock_balance_pin_mean $sta_pins]
      set index 0
      set stage 0.0
      set net [[lindex $pins 0] getNet]
      set first $mean
      while {$index < 6 && $target - $mean > max($tolerance, $stage / 2)} {
        set net [clock_balance_insert $net $master "port_balance_${index}_$net_name" $pins]
        estimate_parasitics -placement
        set before $mean
        set mean [clock_balance_pin_mean $sta_pins]
        set stage [expr {$mean - $before}]
        incr index
        if {$stage <= 0} {
          error "clock_balance: buffer $index did not delay the port registers on $net_name"
        }
      }
      if {$index > 0} {
        puts [format "Clock balance: %s port registers on %s %.1f ps against %.1f ps, %d buffers, now %.1f ps" \
          $clock $net_name $first $target $index $mean]
        incr added $index
      }
    }
  }
  puts "Clock balance: $added buffers ahead of early port registers"
}

# Average the arrival at a list of pins
proc clock_balance_pin_mean {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}
