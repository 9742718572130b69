# Hand-off SDC in a fresh timing session

set ::handoff_step handoff_check_sdc
source [file dirname [file normalize [info script]]]/handoff_common.tcl

set sdc [handoff_setting HANDOFF_CHECK_SDC]
set netlist [handoff_setting HANDOFF_NETLIST]
set model [handoff_setting HANDOFF_MODEL]
set corner [handoff_setting HANDOFF_CORNER]
set slice_views [handoff_setting HANDOFF_SLICE_VIEWS]
set work [handoff_setting HANDOFF_WORK]
handoff_need $sdc SDC
handoff_need $netlist netlist

# Mend the clock gates' Liberty
# The kit's ICG gives its falling clock arc the condition (ENA) + (!ENA * SE).
# With SE held at 1 in shift, OpenSTA then passes no clock edge through the
# gate and reads every register behind it as unclocked. The sign-off timer
# drops that condition from a copy of the Liberty, and this check does too.
file mkdir $work
set libraries {}
foreach path [handoff_kit_liberty $corner] {
  if {[string match *_SEQ_* $path]} {
    handoff_need $path Liberty
    set handle [open $path]
    set text [read $handle]
    close $handle
    set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
    set path $work/[file tail $path]
    set handle [open $path w]
    puts -nonewline $handle $text
    close $handle
    puts "handoff_check_sdc: $count clock gate arcs mended in [file tail $path]"
  }
  lappend libraries $path
}

# Load the corner's Liberty, the slice's view and the block's own model
handoff_read_liberty [concat $libraries $slice_views/svd_slice_$corner.lib $model]
read_verilog $netlist
link_design limpkin_svd
puts "handoff_check_sdc: $sdc on $netlist at $corner"

# Read the SDC and keep every message
sta::redirect_string_begin
set status [catch {read_sdc $sdc} message]
set log [sta::redirect_string_end]
if {$status} {
  puts $log
  handoff_fail "$sdc: $message"
}
set failures 0
foreach line [split $log \n] {
  if {[regexp -nocase {warning|error} $line]} {
    puts "FAIL reading: [string trim $line]"
    incr failures
  }
}
puts "handoff_check_sdc: [llength [all_clocks]] clocks, [llength [all_inputs]] inputs, [llength [all_outputs]] outputs"

# Check what is left unconstrained
# OpenSTA also lists the reset pins and their synchronizers' first stages,
# which the constraints bound by set_max_delay alone and whose hold they cut
# with a reason. A listed port or pin with a constrained setup path is taken
# as bounded.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_input_delay -no_clock -multiple_clock -loops -generated_clocks
set report [sta::redirect_string_end]
set bounded {}
foreach line [split $report \n] {
  set line [string trim $line]
  if {$line eq "" || [regexp {^Warning: There (is|are) \d+ } $line]} {
    continue
  }
  set path_ends {}
  if {[llength [get_ports -quiet $line]] == 1} {
    set path_ends [find_timing_paths -from [get_ports $line] -path_delay max]
  } elseif {[llength [get_pins -quiet $line]] == 1} {
    set path_ends [find_timing_paths -to [get_pins $line] -path_delay max]
  }
  set path_end [lindex $path_ends 0]
  if {$path_end ne "" && ![$path_end is_unconstrained]} {
    lappend bounded $line
    continue
  }
  puts "FAIL check_setup: $line"
  incr failures
}
puts "handoff_check_sdc: [llength $bounded] ports and endpoints bounded by set_max_delay only: [join $bounded {, }]"
if {$failures} {
  puts "handoff_check_sdc: $failures faults"
  puts "HANDOFF_CHECK_SDC FAIL"
  exit 1
}
puts "HANDOFF_CHECK_SDC PASS"
