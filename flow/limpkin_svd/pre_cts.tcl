# Top preparation for the clock tree

# Take the SRAM clock pins off the clock net
set common [file join [file dirname [file normalize [info script]]] .. common]
source $common/sram_clock.tcl
sram_clock_detach

# Take the slices' clock pins off the clock net
source [file join [file dirname [file normalize [info script]]] slice_clock.tcl]
slice_clock_detach

# Estimate clock wires on the trunk layer
source $common/set_rc.tcl
