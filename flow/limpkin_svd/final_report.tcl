# limpkin_svd final report preparation

# Give M8 and M9 a resistance
# The platform leaves both at zero, which stops the report's supply analysis
# (PSM-0021). The values are those of the kit's extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Rename instances that share a net's name
# Verilog has one name space for both, so Yosys rejects a final netlist with
# such a pair, and sign-off loses the parasitics of those nets.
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
