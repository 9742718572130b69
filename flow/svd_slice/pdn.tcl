# Slice power grid

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Add rails and M5 straps
# The rails connect straight to the M5 straps, and M4 carries only the SRAM
# supply bars. Core straps on M4 would block the via stacks of the M2 rails
# and take tracks that the SRAM pins and the channel wiring need. The M5
# straps cross the SRAMs, drop onto their bars, and are the supply pins for
# the top.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Connect the SRAM supply bars
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x128 \
  -halo {1 1 1 1}
add_pdn_connect -grid sram -layers {M4 M5}
