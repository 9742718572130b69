# Synthesized timing at SS

puts "sta_synth: reading the SS libraries"
# Tables that start from an output pin are reported once per library
suppress_msg 1212
foreach lib [glob $env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{L,R,SL}VT_SS_nldm_*.lib*] {
  read_liberty $lib
}

puts "sta_synth: reading $env(NETLIST)"
read_verilog $env(NETLIST)
link_design $env(UNIT)
read_sdc $env(SDC)

# The libraries carry no wire load, so nets count only pin loads
source [file join [file dirname [info script]] report.tcl]
