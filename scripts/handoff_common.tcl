# Hand-off view helpers

proc handoff_fail {message} {
  puts "$::handoff_step: $message"
  puts "[string toupper $::handoff_step] FAIL"
  exit 1
}

proc handoff_setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    handoff_fail "$name is not set"
  }
  return $default
}

proc handoff_need {path what} {
  if {![file readable $path]} {
    handoff_fail "$what $path is missing"
  }
}

# List the kit Liberty of one corner
# The SRAM has a typical view only, which the constraints derate at every
# corner.
proc handoff_kit_liberty {corner} {
  set platform [handoff_setting FLOW_HOME /opt/orfs/flow]/platforms/asap7
  set code [dict get {slow SS typical TT fast FF} $corner]
  set paths {}
  foreach flavour {LVT RVT SLVT} {
    foreach name [list AO_${flavour}_${code}_nldm_211120.lib.gz INVBUF_${flavour}_${code}_nldm_220122.lib.gz \
                    OA_${flavour}_${code}_nldm_211120.lib.gz SIMPLE_${flavour}_${code}_nldm_211120.lib.gz \
                    SEQ_${flavour}_${code}_nldm_220123.lib] {
      lappend paths $platform/lib/NLDM/asap7sc7p5t_$name
    }
  }
  lappend paths $platform/lib/NLDM/fakeram_256x128.lib
  return $paths
}

proc handoff_read_liberty {paths} {
  foreach path $paths {
    handoff_need $path Liberty
    read_liberty $path
  }
}

# Source the block's constraints in one mode
# The sign-off variables pick the mode and the corner's derates. Commands named
# in skip are replaced by no-ops while the file is read, for sessions that set
# their own drivers or port delays.
proc handoff_read_constraints {sdc mode role {skip {}}} {
  handoff_need $sdc constraints
  set ::SIGNOFF_MODE $mode
  set ::SIGNOFF_ROLE $role
  set ::clock_tree_built 1
  foreach command $skip {
    rename $command ::handoff_saved_[namespace tail $command]
    proc $command {args} {}
  }
  set here [pwd]
  cd [handoff_setting HANDOFF_ROOT [pwd]]
  if {[catch {uplevel #0 [list source $sdc]} message]} {
    cd $here
    handoff_fail "$sdc: $message"
  }
  cd $here
  foreach command $skip {
    rename $command {}
    rename ::handoff_saved_[namespace tail $command] $command
  }
  set_propagated_clock [all_clocks]
}

# Set the aging and SRAM derates only
# The model carries the end-of-life factor on late cell delays and the SRAM's
# extra spread for its typical-only view. OCV and uncertainty are left to the
# integrator.
proc handoff_model_derates {aging sram_early sram_late} {
  set_timing_derate -early -cell_delay 1.0
  set_timing_derate -late -cell_delay $aging
  set_timing_derate -early -net_delay 1.0
  set_timing_derate -late -net_delay 1.0
  set_timing_derate -early -cell_delay $sram_early [get_lib_cells */fakeram_256x128]
  set_timing_derate -late -cell_delay [expr {$sram_late * $aging}] [get_lib_cells */fakeram_256x128]
}
