# Shared procedures of the timing checks

# Each check sets check_name before it sources this file.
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
  puts "$::check_name: $message"
  puts "[string toupper $::check_name] FAIL"
  exit 1
}

proc need_file {path what} {
  if {![file readable $path]} {
    fail "$what $path is missing"
  }
}

# Release the clock gates held at SE 1
# OpenSTA passes no clock edge through a clock gate whose SE is held at 1,
# which leaves every register behind one untimed in shift. Their SE is held
# at 0 here instead, so the clock passes with ENA free.
proc release_scan_gates {} {
  set gates {}
  foreach pin [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] \
                 -filter "lib_pin_name == SE"] {
    if {[sta::pin_sim_logic_value $pin] eq "1"} {
      lappend gates $pin
    }
  }
  if {[llength $gates]} {
    set_case_analysis 0 $gates
  }
  return [llength $gates]
}
