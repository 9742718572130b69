# limpkin_svd abstract

set ::handoff_step handoff_lef
source [file dirname [file normalize [info script]]]/handoff_common.tcl

set database [handoff_setting HANDOFF_DATABASE]
set output [handoff_setting HANDOFF_OUTPUT]
set supply_layers [handoff_setting HANDOFF_SUPPLY_LAYERS "M8 M9"]
handoff_need $database database
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Expose every supply strap on the mesh layers as a pin
# pdngen makes pins on M9 only. The SoC connects to M8 as well, and with every
# strap of those layers a pin, the abstract needs no obstruction there.
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set bterm [$block findBTerm [$net getName]]
  if {$bterm eq "NULL"} {
    handoff_fail "supply net [$net getName] has no port"
  }
  set added 0
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      set layer [$wire getTechLayer]
      if {[$layer getName] ni $supply_layers || [$layer getName] eq [lindex $supply_layers end]} {
        continue
      }
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $layer [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]
      $pin setPlacementStatus FIRM
      incr added
    }
  }
  puts "handoff_lef: [$net getName] gets $added strap pins below [lindex $supply_layers end]"
}

# Write the abstract, then drop the mesh layers from its obstructions
set draft $output.draft
write_abstract_lef -bloat_occupied_layers $draft
set handle [open $draft]
set lines [split [read $handle] \n]
close $handle
set kept {}
set in_obstruction 0
set skipping 0
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstruction 1
  } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
    set in_obstruction 0
    set skipping 0
  } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    set skipping [expr {$layer in $supply_layers}]
  }
  if {!$skipping} {
    lappend kept $line
  }
}
set handle [open $output w]
puts -nonewline $handle [join $kept \n]
close $handle
file delete $draft
puts "handoff_lef: wrote $output"
