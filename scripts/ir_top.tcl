# Top IR drop with the slices' supply spread along their pins

# Settings
proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    fail "$name is not set"
  }
  return $default
}

proc fail {message} {
  puts "ir_top: $message"
  puts "IR_TOP FAIL"
  exit 1
}

proc need_file {path what} {
  if {![file readable $path]} {
    fail "$what $path is missing"
  }
}

set database [setting IR_DATABASE]
set config [setting IR_CONFIG signoff/limpkin_svd.toml]
set record [setting IR_RECORD runs/signoff.csv]
set ram_mw [setting IR_RAM_MW 3.5]
set segment_um [setting IR_SEGMENT_UM 5.94]
set limit [setting IR_LIMIT 0.02]
set volts [setting IR_VOLTS 0.7]
need_file $database database
need_file $config "sign-off configuration"
need_file $record "run record"

# Slice power from its recorded whole run
set slice_mw ""
set handle [open $record]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^svd_slice,power_mw,([0-9.eE+-]+)$} $line -> value]} {
    set slice_mw $value
  }
}
close $handle
if {$slice_mw eq ""} {
  fail "no svd_slice power_mw row in $record"
}

# Bump sites of each rail
set handle [open $config]
set text [read $handle]
close $handle
set sites {}
foreach net {VDD VSS} {
  set start [string first "sources.$net = \[" $text]
  if {$start < 0} {
    fail "no sources.$net in $config"
  }
  set body [string range $text $start [string first "\n\]" $text $start]]
  set points [regexp -all -inline {\["(M\d)", ([0-9.]+), ([0-9.]+)\]} $body]
  if {[llength $points] == 0} {
    fail "sources.$net in $config lists no point"
  }
  dict set sites $net $points
}

read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Cut each slice supply pin into segments
# The analysis ties an instance's current to the middle of each of its pin
# shapes. A slice pin is a 175 um M5 strap that the slice's cells load along
# its whole length, so it is cut into segments of the top's M6 strap pitch
# divided by four, and the current then enters along the strap.
set master [[ord::get_db] findMaster svd_slice]
if {$master eq "NULL"} {
  fail "no svd_slice master in $database"
}
set step [expr {round($segment_um * $dbu)}]
set segments 0
foreach name {VDD VSS} {
  foreach mpin [[$master findMTerm $name] getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      for {set y [$box yMin]} {$y + $step <= [$box yMax]} {incr y $step} {
        odb::dbBox_create $mpin $layer [$box xMin] $y [$box xMax] [expr {$y + $step}]
        incr segments
      }
    }
  }
}
puts "ir_top: slice supply pins cut into $segments segments of $segment_um um"

# Loads
# Slices at their recorded power, SRAMs at the requirement's figure; the top's
# own cells are left out, and the script says so.
set slices 0
set rams 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name eq "svd_slice"} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$slice_mw / 1000.0}]
    incr slices
  } elseif {$master_name eq "fakeram_256x128"} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$ram_mw / 1000.0}]
    incr rams
  }
}
if {$slices != 4} {
  fail "$slices slices in $database, not 4"
}
puts [format "ir_top: %d slices at %.2f mW, %d SRAMs at %.2f mW; the top's own cells are not loaded" \
  $slices $slice_mw $rams $ram_mw]

# Supplies at the bump sites
foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $volts : 0.0}]
}

set failed 0
foreach net {VDD VSS} {
  set db_net [$block findNet $net]
  foreach port [$db_net getBTerms] {
    foreach pin [$port getBPins] {
      odb::dbBPin_destroy $pin
    }
  }
  set port [lindex [$db_net getBTerms] 0]
  if {$port eq ""} {
    set port [odb::dbBTerm_create $db_net ir_${net}_bumps]
  }
  set pin [odb::dbBPin_create $port]
  foreach {all layer x y} [dict get $sites $net] {
    set half [expr {round(0.8 * $dbu)}]
    set cx [expr {round($x * $dbu)}]
    set cy [expr {round($y * $dbu)}]
    odb::dbBox_create $pin [$tech findLayer $layer] [expr {$cx - $half}] [expr {$cy - $half}] \
      [expr {$cx + $half}] [expr {$cy + $half}]
  }
  $pin setPlacementStatus FIRM
  puts "ir_top: $net fed at [expr {[llength [dict get $sites $net]] / 4}] bump sites"

  set voltages [file join [setting IR_WORK build/ir_top] $net.voltage.csv]
  file mkdir [file dirname $voltages]
  file delete -force $voltages
  if {[catch {analyze_power_grid -net $net -source_type FULL -voltage_file $voltages} message]} {
    fail "analysis of $net failed: $message"
  }
  need_file $voltages "$net voltage file"

  # Take the worst terminal from the voltage file
  set handle [open $voltages]
  gets $handle
  set worst ""
  set where ""
  while {[gets $handle line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] != 6} {
      continue
    }
    set drop [expr {$net eq "VDD" ? $volts - [lindex $fields 5] : [lindex $fields 5]}]
    if {$worst eq "" || $drop > $worst} {
      set worst $drop
      set where "[lindex $fields 0] ([lindex $fields 3], [lindex $fields 4])"
    }
  }
  close $handle
  if {$worst eq ""} {
    fail "$voltages holds no terminal"
  }
  set share [expr {$worst / $volts}]
  set verdict [expr {$share <= $limit ? "PASS" : "FAIL"}]
  puts [format "ir_top: %s worst drop %.1f mV, %.2f%% at %s (at most %.1f%%) %s" $net [expr {1000 * $worst}] \
    [expr {100 * $share}] $where [expr {100 * $limit}] $verdict]
  if {$verdict eq "FAIL"} {
    set failed 1
  }
}
puts [expr {$failed ? "IR_TOP FAIL" : "IR_TOP PASS"}]
exit $failed
