# Slice placement gate

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set failures {}

# Read the constraints, failing on unmatched names
# The source file is read, because the SDC that the flow writes holds only
# what matched.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::check_$command
  proc ::$command {args} [format {
    set found [::check_%1$s {*}$args]
    if {$found eq "" && "-quiet" ni $args} {
      lappend ::failures "sdc: %1$s $args matches nothing"
    }
    return $found
  } $command]
}
puts "Check: reading $::env(SLICE_SDC)"
read_sdc $::env(SLICE_SDC)

# Check for unconstrained paths
puts "Check: check_setup"
if {![check_setup -verbose]} {
  lappend failures "timing: check_setup reports unconstrained paths"
}

# Check the SRAM placement
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
puts "Check: [llength $macros] macros"
if {[llength $macros] != 5} {
  lappend failures "macros: [llength $macros] found, 5 expected"
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macros: $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macros: $name lies outside the core"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend failures "macros: $name is [$inst getOrient], pins must face a channel"
  }
  foreach other $macros {
    set near [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] &&
        [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
      lappend failures "macros: $name overlaps [$other getName]"
    }
  }
}

# Check the supply pins
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}
puts "Check: $floating supply pins unconnected"
if {$floating} {
  lappend failures "supply: $floating supply pins of instances are unconnected"
}
# Check the grid alone, because cells are not on rows before legalization
foreach net {VDD VSS} {
  puts "Check: power grid $net"
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "supply: $net: $message"
  }
}

# Report the failures
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "Check: [llength $failures] failures"
  exit 1
}
puts "Check: placement gate passed"
