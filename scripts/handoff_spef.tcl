# limpkin_svd parasitics

set ::handoff_step handoff_spef
source [file dirname [file normalize [info script]]]/handoff_common.tcl

set database [handoff_setting HANDOFF_DATABASE]
set output [handoff_setting HANDOFF_OUTPUT]
set platform [handoff_setting FLOW_HOME /opt/orfs/flow]/platforms/asap7
set rules $platform/rcx_patterns.rules
handoff_need $database database
handoff_need $rules "extraction rules"
handoff_need $platform/setRC.tcl "platform RC settings"
read_db $database

# Give the cut layers their resistance
# The kit's technology LEF has none, so vias would extract as shorts. The
# platform's RC settings give each cut's value in kilohms.
set handle [open $platform/setRC.tcl]
set settings [read $handle]
close $handle
set cuts 0
foreach {-> layer kilohms} [regexp -all -inline {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $settings] {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  if {$tech_layer eq "NULL"} {
    handoff_fail "setRC.tcl names $layer, which the technology lacks"
  }
  $tech_layer setResistance [expr {$kilohms * 1000.0}]
  incr cuts
}
if {$cuts == 0} {
  handoff_fail "no via resistance in $platform/setRC.tcl"
}
puts "handoff_spef: resistance set on $cuts cut layers"

# Extract with the platform's one rule set
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $output
puts "handoff_spef: wrote $output"
