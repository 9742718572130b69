# SRAM clock pins around the clock tree


# Take the SRAM clock pins off the clock net
# The tree builder would put the SRAMs on a macro tree of their own, which
# clocks them well ahead of the registers that talk to them. Their pins are
# therefore detached before the tree is built and hung on the register tree
# afterwards.
proc sram_clock_detach {} {
  set block [ord::get_db_block]
  set ::sram_clock_pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
      continue
    }
    set iterm [$inst findITerm clk]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "sram_clock: [$inst getName]/clk is not connected"
    }
    lappend ::sram_clock_pins [list [$inst getName] [$net getName]]
    $iterm disconnect
  }
  puts "SRAM clock: [llength $::sram_clock_pins] SRAM clock pins taken off the clock net"
}

# Collect the leaf nets below a root, short of clock gates
proc sram_clock_leaf_nets {root} {
  set leaves {}
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set has_register 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && [$iterm getIoType] ne "INPUT"} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      set name [$master getName]
      if {[regexp {^(BUF|INV|CKINV|HB)} $name]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } elseif {[regexp {^S?DFF|^SDF} $name] && [[$iterm getMTerm] getName] eq "CLK"} {
        set has_register 1
      }
    }
    if {$has_register} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Hang the SRAM clock pins on the register tree
proc sram_clock_attach {} {
  set block [ord::get_db_block]
  if {![info exists ::sram_clock_pins]} {
    error "sram_clock: no SRAM clock pins were detached"
  }
  foreach entry $::sram_clock_pins {
    lassign $entry inst_name root_name
    set inst [$block findInst $inst_name]
    set root [$block findNet $root_name]
    set iterm [$inst findITerm clk]
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

    # Pick the leaf net whose driver is nearest the pin
    set best ""
    set best_distance 0
    foreach net [sram_clock_leaf_nets $root] {
      set boxes {}
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} {
          lappend boxes [[$driver getInst] getBBox]
        }
      }
      foreach port [$net getBTerms] {
        lappend boxes [$port getBBox]
      }
      foreach box $boxes {
        set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $net
          set best_distance $distance
        }
      }
    }
    if {$best eq ""} {
      error "sram_clock: no leaf net below $root_name for $inst_name"
    }

    # Find the leaf buffer and the net that feeds it
    set parent $best
    set leaf ""
    foreach driver [$best getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set leaf [$driver getInst]
      foreach input [$leaf getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          set parent [$input getNet]
        }
      }
    }
    if {$leaf eq ""} {
      error "sram_clock: leaf net [$best getName] has no driver"
    }

    # Drive the pin through a chain of buffers
    # A pin within 40 um of the leaf driver hangs on the leaf net through one
    # buffer beside it. A farther pin is fed from the leaf input net, so that
    # it branches where the leaf does, through a chain along the band and up
    # the channel with a buffer every 40 um at most. Hung on the leaf net
    # itself, a pin 57 to 97 um away saw 262 ps of slew (runs/slice_8.rst),
    # and one buffer beside the pin left up to 287 ps at its input
    # (runs/slice_12.rst).
    set leaf_master [$leaf getMaster]
    set dbu [$block getDbUnitsPerMicron]
    set reach [expr {40.0 * $dbu}]
    set feed $best
    set start_box [$leaf getBBox]
    if {$best_distance > $reach} {
      set feed $parent
      foreach driver [$parent getITerms] {
        if {[$driver isOutputSignal]} {
          set start_box [[$driver getInst] getBBox]
        }
      }
    }
    set x0 [expr {([$start_box xMin] + [$start_box xMax]) / 2}]
    set y0 [expr {([$start_box yMin] + [$start_box yMax]) / 2}]
    set run [expr {abs($x - $x0) + abs($y - $y0)}]
    set count [expr {max(1, int(ceil(double($run) / $reach)))}]
    set source $feed
    for {set k 0} {$k < $count} {incr k} {
      set along [expr {double($k + 1) * $run / $count}]
      set horizontal [expr {abs($x - $x0)}]
      if {$along <= $horizontal} {
        set bx [expr {$x0 + ($x > $x0 ? 1 : -1) * $along}]
        set by $y0
      } else {
        set bx $x
        set by [expr {$y0 + ($y > $y0 ? 1 : -1) * ($along - $horizontal)}]
      }
      set buffer [odb::dbInst_create $block $leaf_master "sram_clkbuf${k}_$inst_name"]
      set net [odb::dbNet_create $block "sram_clknet${k}_$inst_name"]
      $net setSigType CLOCK
      foreach pin [$buffer getITerms] {
        if {[$pin isInputSignal]} {
          $pin connect $source
        } elseif {[$pin isOutputSignal]} {
          $pin connect $net
        }
      }
      $buffer setLocation [expr {round($bx - [$leaf_master getWidth] / 2)}] [expr {round($by - [$leaf_master getHeight] / 2)}]
      $buffer setPlacementStatus PLACED
      set source $net
    }
    $iterm connect $source
    puts [format "SRAM clock: %s/clk driven by %d %s from %s over %.1f um, nearest leaf driver %.1f um away" \
      $inst_name $count [$leaf_master getName] [$feed getName] [expr {double($run) / $dbu}] \
      [expr {double($best_distance) / $dbu}]]
  }
}
