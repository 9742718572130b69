# Slice cell breakdown

yosys -import

set root [file normalize [file join [file dirname [info script]] ..]]
set out $::env(OUT)
file mkdir $out

# Read the SS libraries of the three flavours
puts "slice_cells: reading libraries"
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libs [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{L,R,SL}VT_SS_nldm_*.lib*]
lappend libs $lib_dir/fakeram_256x128.lib
set lib_args {}
foreach lib $libs {
  lappend lib_args -liberty $lib
}
set dont_use_args {}
foreach cell {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*} {
  lappend dont_use_args -dont_use $cell
}
read_liberty -overwrite -setattr liberty_cell -lib {*}$libs

# Read the slice
puts "slice_cells: reading the RTL"
set files {}
foreach file [exec python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv\[1\]))\['files'\]))" \
    $root/designs/svd_slice.json] {
  lappend files $root/$file
}
read_slang -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions --top svd_slice {*}$files \
  $::env(FLOW_HOME)/platforms/asap7/yoSys/cells_clkgate_R.v --blackboxed-module fakeram_256x128
setattr -unset init
hierarchy -check -top svd_slice

# Keep the named modules apart, so that stat counts each one
foreach pattern [expr {[info exists ::env(KEEP)] ? $::env(KEEP) : ""}] {
  setattr -mod -set keep_hierarchy 1 $pattern
}

# Map as flow/common/synth.tcl does
puts "slice_cells: generic synthesis"
synth -flatten -run :fine -noabc
synth -top svd_slice -run fine: -noabc
opt -purge
techmap -map $::env(FLOW_HOME)/platforms/asap7/yoSys/cells_latch_R.v
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size 8
dfflibmap {*}$lib_args {*}$dont_use_args
opt
setundef -zero

puts "slice_cells: ABC"
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_R"
puts $constraints "set_load 3.898"
close $constraints
set abc_script $::env(FLOW_HOME)/scripts/abc_speed.script
if {[info exists ::env(ABC_AREA)] && $::env(ABC_AREA)} {
  set abc_script $::env(FLOW_HOME)/scripts/abc_area.script
}
abc -script $abc_script {*}$lib_args {*}$dont_use_args -constr $out/abc.constr -D 1250
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L

tee -q -o $out/stat.txt stat {*}$lib_args
puts "slice_cells: wrote $out/stat.txt"
