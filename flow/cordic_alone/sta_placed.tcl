# Placed timing at SS

puts "sta_placed: reading the SS libraries"
# Tables that start from an output pin are reported once per library
suppress_msg 1212
foreach lib [glob $env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{L,R,SL}VT_SS_nldm_*.lib*] {
  read_liberty $lib
}

puts "sta_placed: reading $env(ODB)"
read_db $env(ODB)
read_sdc $env(SDC)

# Estimate wires from the placement
source $env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement
source [file join [file dirname [info script]] report.tcl]
