# Slice global route and pictures

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(GRT_ODB) 3_place.sdc
source $::env(FASTROUTE_TCL)
source $::env(GRT_LAYERS_TCL)

# Route globally and keep the overflow report
# CONGESTION_ITERATIONS can cap the extra iterations for a first look, because
# a congested placement can spend an hour in them.
set reports $::env(REPORTS_DIR)
set iterations [expr {[info exists ::env(CONGESTION_ITERATIONS)] ? $::env(CONGESTION_ITERATIONS) : 50}]
global_route -congestion_report_file $reports/slice_congestion.rpt \
  -congestion_iterations $iterations -allow_congestion -verbose

# Dump the congestion map
gui::dump_heatmap Routing $reports/slice_congestion.csv
puts "Congestion: map written to $reports/slice_congestion.csv"

# Prepare the picture view
set pictures [file normalize $::env(PICTURE_DIR)]
file mkdir $pictures
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set area [list [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] \
  [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Layers/*" visible false

# Show the placement as cell density, because single cells are below a pixel
gui::set_display_controls "Heat Maps/Placement Density" visible true
save_image -area $area -width 500 $pictures/slice_placement.png
gui::set_display_controls "Heat Maps/Placement Density" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
save_image -area $area -width 500 $pictures/slice_congestion.png
puts "Congestion: pictures in $pictures"
