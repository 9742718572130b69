# limpkin_svd power grid

source $::env(SCRIPTS_DIR)/util.tcl

# Connect supply pins
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Measure the slice rows
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_y [expr {double([[$block getCoreArea] yMin]) / $dbu}]
set slice_bottoms {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "svd_slice"} {
    lappend slice_bottoms [expr {double([lindex [$inst getLocation] 1]) / $dbu}]
    set slice_height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
  }
}
set slice_bottoms [lsort -real -unique $slice_bottoms]
if {[llength $slice_bottoms] != 2} {
  error "pdn.tcl: the slices stand in [llength $slice_bottoms] rows, expected 2"
}
set channel_low [expr {[lindex $slice_bottoms 0] + $slice_height}]
set channel_high [lindex $slice_bottoms 1]

# Add rails and local straps
define_pdn_grid -name top -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

# Keep M6 straps clear of the fabric channel
# The fabric bus runs on M6 over the channel and 5 um of each slice edge
# beside it. The strap pitch is wider than that band, and the offset puts one
# VDD and VSS pair just below it.
set m6_width 0.544
set m6_spacing 0.096
set m6_pitch 23.76
set band_low [expr {$channel_low - 5.0}]
set band_high [expr {$channel_high + 5.0}]
set pair [expr {2 * $m6_width + $m6_spacing}]
if {$m6_pitch - $pair < $band_high - $band_low} {
  error "pdn.tcl: M6 pitch $m6_pitch leaves less than the [expr {$band_high - $band_low}] um band"
}
set m6_offset [expr {fmod($band_low - $pair - $core_y, $m6_pitch)}]
if {$m6_offset < 0} {
  set m6_offset [expr {$m6_offset + $m6_pitch}]
}
puts [format "M6 straps every %.2f um from %.3f um, clear of %.2f to %.2f um" $m6_pitch $m6_offset $band_low $band_high]
add_pdn_stripe -grid top -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset

# Add upper straps and mesh
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 8.4 -pitch 20.0 -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 10.9 -pitch 25.0 -offset 5.0

# Connect the via stacks
# Cut pitches are set on V6 and V8, because pdngen's default via arrays break
# the kit's spacing rules.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Connect the slice supply pins
define_pdn_grid -name slices -macro -cells svd_slice -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid slices -layers {M5 M6}

# Connect the intake SRAM supply pins
define_pdn_grid -name rams -macro -cells fakeram_256x128 -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid rams -layers {M4 M5}
