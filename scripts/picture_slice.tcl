# Routed slice picture

# Run with: QT_QPA_PLATFORM=offscreen openroad -gui -no_splash -exit picture_slice.tcl
# The database and the picture come from SLICE_PICTURE_DATABASE and
# SLICE_PICTURE_OUTPUT.
set database $::env(SLICE_PICTURE_DATABASE)
set output $::env(SLICE_PICTURE_OUTPUT)

puts "picture_slice: reading $database"
read_db $database
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set width [expr {[$die xMax] / $dbu}]
set height [expr {[$die yMax] / $dbu}]

# Find the clock trunk
# The trunk is every clk_core_regs net of the tree above the leaf clusters.
set trunk {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[string match clknet_*_clk_core_regs $name] && ![string match clknet_leaf_* $name]} {
    lappend trunk $name
  }
}
if {[llength $trunk] == 0} {
  error "no clk_core_regs trunk nets in $database"
}

# Show M2 dimly as the cell area
# Single cells are below a pixel here, so the M2 wiring between them stands in
# for the placement.
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/M2" visible true
gui::set_display_controls "Layers/M2" color "#353a4a"
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Nets/Signal" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Misc/Instances/Names" visible false

# Highlight the macros, two units and the trunk
set macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    gui::highlight_inst [$inst getName] 2
    incr macros
  }
}
select -type Inst -name "g_slot*" -highlight 3
select -type Inst -name "u_givens*" -highlight 0
foreach name $trunk {
  select -type Net -name $name -highlight 1
}
puts "picture_slice: $macros macros, [llength $trunk] trunk nets"

# Write the legend below the die
set legend [expr {-0.04 * $height}]
foreach {text color position} {"SRAM macros" cyan 0.01 "Givens engine registers" green 0.21
                               "slot registers" magenta 0.50 "clk_core_regs trunk" yellow 0.72} {
  gui::add_label [expr {$position * $width}] $legend $text "left center" $color 14
}

# Save the picture with the legend strip
save_image -area [list 0 [expr {-0.08 * $height}] $width $height] -width 900 $output
puts "picture_slice: wrote $output"
