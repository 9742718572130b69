# Slice SRAM channel registers

# Find the five SRAMs
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set rams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend rams $inst
  }
}
if {[llength $rams] != 5} {
  error "channel_registers.tcl: found [llength $rams] of the five SRAMs"
}

# Find the shared channels
# A channel is a gap between two SRAMs of the row, whose pins both face it.
set bank_south 1e9
set row {}
foreach inst $rams {
  set box [$inst getBBox]
  set bank_south [expr {min($bank_south, [$box yMin])}]
  lappend row [list $inst [$box xMin]]
}
set row [lmap item [lsort -integer -index 1 $row] {lindex $item 0}]
set channels {}
for {set k 1} {$k < [llength $row]} {incr k} {
  set west [lindex $row [expr {$k - 1}]]
  set east [lindex $row $k]
  if {[[$east getBBox] xMin] - [[$west getBBox] xMax] > $dbu} {
    if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0"} {
      error "channel_registers.tcl: the SRAMs beside the channel at [expr {[[$west getBBox] xMax] / double($dbu)}] um do not face it"
    }
    lappend channels [list $west $east]
  }
}
if {[llength $channels] != 2} {
  error "channel_registers.tcl: found [llength $channels] shared channels, not 2"
}

# Collect the write data drivers
# These are each wd_in pin's driver and, behind an inverter or buffer, the
# register ahead of it.
proc write_drivers {inst} {
  set members [dict create]
  foreach iterm [$inst getITerms] {
    if {![string match wd_in* [[$iterm getMTerm] getName]]} {
      continue
    }
    set net [$iterm getNet]
    for {set depth 0} {$depth < 2 && $net ne "NULL"} {incr depth} {
      set driver ""
      foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
          set driver [$term getInst]
        }
      }
      if {$driver eq ""} {
        break
      }
      dict set members [$driver getName] $driver
      if {![regexp {^(INV|BUF)} [[$driver getMaster] getName]]} {
        break
      }
      set net [[$driver findITerm A] getNet]
    }
  }
  return [dict values $members]
}

# Collect the read data registers
proc read_loads {inst} {
  set members [dict create]
  foreach iterm [$inst getITerms] {
    if {![string match rd_out* [[$iterm getMTerm] getName]]} {
      continue
    }
    foreach term [[$iterm getNet] getITerms] {
      set load [$term getInst]
      if {[regexp {^(SDF|DFF)} [[$load getMaster] getName]]} {
        dict set members [$load getName] $load
      }
    }
  }
  return [dict values $members]
}

# Hold a cell on the site grid
proc hold_at {inst x y} {
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {[$core xMin] + (($x - [$core xMin]) / 54) * 54}]
  set y [expr {[$core yMin] + (($y - [$core yMin]) / 270) * 270}]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

# Place each channel's registers under its mouth
# Global placement sees no blockage in a net and would put these registers
# east of the bank, with their 128-bit buses over the SRAMs, where M2 to M4
# are blocked and M5 runs only north and south (runs/slice_10.rst,
# runs/slice_11.rst). Under the mouth, each bus leaves its channel southwards
# and the other register pins are reached under the bank.
# The cells are held as fixed objects, because a placement region made global
# placement diverge (GPL-0305). global_place.tcl frees them again for
# legalization and repair.
set depth 40.0
set margin 8.0
set row_height 270
set index 0
foreach pair $channels {
  set writes {}
  set reads {}
  foreach inst $pair {
    lappend writes {*}[write_drivers $inst]
    lappend reads {*}[read_loads $inst]
  }
  set registers [lsearch -all -inline -regexp -not [lmap inst $writes {list [[$inst getMaster] getName] $inst}] {^(INV|BUF)}]
  set registers [lmap item $registers {lindex $item 1}]
  if {[llength $registers] < 200 || [llength $reads] < 200} {
    error "channel_registers.tcl: [llength $registers] write and [llength $reads] read registers behind channel $index"
  }
  set x0 [expr {[[[lindex $pair 0] getBBox] xMax] - round($margin * $dbu)}]
  set x1 [expr {[[[lindex $pair 1] getBBox] xMin] + round($margin * $dbu)}]
  set y1 [expr {$bank_south - round(1.5 * $dbu)}]
  set write_pitch [expr {round(2.16 * $dbu)}]
  set read_pitch [expr {round(1.62 * $dbu)}]
  set write_columns [expr {($x1 - $x0) / $write_pitch}]
  set read_columns [expr {($x1 - $x0) / $read_pitch}]
  set write_rows [expr {([llength $registers] + $write_columns - 1) / $write_columns}]
  set read_rows [expr {([llength $reads] + $read_columns - 1) / $read_columns}]
  set pitch_y [expr {(round($depth * $dbu) / ($write_rows + $read_rows) / $row_height) * $row_height}]

  # Place write registers with their inverters
  set slot 0
  foreach register $registers {
    set x [expr {$x0 + ($slot % $write_columns) * $write_pitch}]
    set y [expr {$y1 - (1 + $slot / $write_columns) * $pitch_y}]
    hold_at $register $x $y
    set output [$register findITerm QN]
    if {$output eq "NULL"} {
      set output [$register findITerm Q]
    }
    foreach term [[$output getNet] getITerms] {
      set load [$term getInst]
      if {[regexp {^INV} [[$load getMaster] getName]] && [lsearch -exact $writes $load] >= 0} {
        hold_at $load [expr {$x + round(1.458 * $dbu)}] $y
      }
    }
    incr slot
  }

  # Place read registers below them
  set slot 0
  foreach register $reads {
    set x [expr {$x0 + ($slot % $read_columns) * $read_pitch}]
    set y [expr {$y1 - (1 + $write_rows + $slot / $read_columns) * $pitch_y}]
    hold_at $register $x $y
    incr slot
  }
  puts [format "Channel registers: channel %d, %d write and %d read registers in %d rows under (%.1f %.1f) (%.1f %.1f)" \
    $index [llength $registers] [llength $reads] [expr {$write_rows + $read_rows}] [expr {$x0 / double($dbu)}] \
    [expr {($y1 - ($write_rows + $read_rows) * $pitch_y) / double($dbu)}] [expr {$x1 / double($dbu)}] \
    [expr {$y1 / double($dbu)}]]
  incr index
}
