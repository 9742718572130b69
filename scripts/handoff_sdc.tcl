# limpkin_svd constraints of one mode

set ::handoff_step handoff_sdc
source [file dirname [file normalize [info script]]]/handoff_common.tcl

set database [handoff_setting HANDOFF_DATABASE]
set spef [handoff_setting HANDOFF_SPEF]
set sdc [handoff_setting HANDOFF_SDC]
set mode [handoff_setting HANDOFF_MODE]
set slice_views [handoff_setting HANDOFF_SLICE_VIEWS]
set output [handoff_setting HANDOFF_OUTPUT]
handoff_need $database database
handoff_need $spef SPEF

# Load both sign-off corners
# at_mean_arrival then picks the reference register nearest the mean at
# each of them.
define_corners slow fast
foreach corner {slow fast} {
  foreach path [concat [handoff_kit_liberty $corner] $slice_views/svd_slice_$corner.lib] {
    handoff_need $path Liberty
    read_liberty -corner $corner $path
  }
}
read_db $database
read_spef $spef

# Read the constraints as sign-off does at the setup corner
handoff_read_constraints $sdc $mode slow
set draft $output.draft
write_sdc -no_timestamp -digits 4 $draft

# Put the header in front
set handle [open $draft]
set body [read $handle]
close $handle
set handle [open $output w]
puts $handle "# limpkin_svd constraints, mode $mode"
puts $handle "# Written by scripts/handoff_sdc.tcl from constraints/limpkin_svd.sdc on [file tail $database]."
puts $handle "# Port delays count from the clock arrival at the named reference register."
puts $handle "# The derates are those of the setup corner (SS): the late cell derate holds"
puts $handle "# 5% OCV and the 7% end-of-life factor. At FF use 1.05 there."
puts -nonewline $handle $body
close $handle
file delete $draft
puts "handoff_sdc: wrote $output"
