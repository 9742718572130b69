# limpkin_svd final report preparation

# Give M8 and M9 a resistance
# The platform leaves both at zero, which stops the report's supply analysis
# (PSM-0021). The values are those of the kit's extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# No instance may share a net's name
# Verilog has one name space for both, and Yosys refuses the final netlist
# where an instance and a net share a name. The scan-enable tree of top run 7
# named each buffer like the net it drives (net600_tree_*); those 32 nets also
# lost their parasitics at sign-off. Such instances get a suffix here.
set renamed 0
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$block findNet $name] ne "NULL"} {
    $inst rename "${name}_buf"
    incr renamed
  }
}
puts "Final report: $renamed instances renamed apart from nets"
