# Limpkin-SVD synthesis

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Elaborate and flatten
# Yosys's Brent-Kung carry chains are kept, because with ABC's delay mapping
# they came out smaller and faster than the flow's Kogge-Stone map
# (runs/cordic_alone.rst).
set synth_args [env_var_or_empty SYNTH_ARGS]
synth -flatten -run :fine {*}$synth_args

# Stop on a memory that was not put in an SRAM
json -o $::env(RESULTS_DIR)/mem.json
exec -- $::env(PYTHON_EXE) $::env(SCRIPTS_DIR)/mem_dump.py \
  --max-bits $::env(SYNTH_MEMORY_MAX_BITS) $::env(RESULTS_DIR)/mem.json

# Map to generic gates
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args
chformal -remove
delete t:\$print
yosys rename -wire
opt -purge

# Map latches
techmap -map $::env(LATCH_MAP_FILE)

# Insert clock gates
# Enables of fewer than 8 flops stay as muxes, because below that a gate and
# its own clock branch cost more than the muxes they replace. The gates that
# the RTL places itself (clock_gate) already have their test enable.
set icg_cell ICGx1_ASAP7_75t_R
set rtl_gates [tee -q -s result.string select -list t:$icg_cell]
clockgate -pos $icg_cell ENA:CLK:GCLK -tie_lo SE -min_net_size 8

# Tie the new gates' test enable to scan_en
yosys cd $::env(DESIGN_NAME)
set added 0
foreach path [tee -q -s result.string select -list t:$icg_cell] {
  if {$path in $rtl_gates} {
    continue
  }
  set cell [lindex [split $path /] end]
  connect -port $cell SE scan_en
  incr added
}
yosys cd ..
puts "Clock gates: $added added, [llength $rtl_gates] from the RTL"

# Map flops
set lib_args {}
foreach lib $::env(LIB_FILES) {
  lappend lib_args -liberty $lib
}
set dont_use_args {}
foreach cell [env_var_or_empty DONT_USE_CELLS] {
  lappend dont_use_args -dont_use $cell
}
dfflibmap {*}$lib_args {*}$dont_use_args
opt
setundef -zero

# Map logic
set constraints [open $::env(OBJECTS_DIR)/abc.constr w]
puts $constraints "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $constraints "set_load $::env(ABC_LOAD_IN_FF)"
close $constraints
set abc_script $::env(SCRIPTS_DIR)/abc_speed.script
if {$::env(ABC_AREA)} {
  set abc_script $::env(SCRIPTS_DIR)/abc_area.script
}
abc -script $abc_script {*}$lib_args {*}$dont_use_args \
  -constr $::env(OBJECTS_DIR)/abc.constr -D $::env(ABC_CLOCK_PERIOD_IN_PS)
splitnets
opt_clean -purge

# Tie constants and buffer feedthroughs
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Report and write
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
