# Repair on the global route's parasitics (slice)
#
# Sourced by global_route_signal.tcl when GRT_REPAIR is 1, in the session
# that routed the signal nets, after 5_1_grt_signal.odb is written.
#
# On slice run 14 the global route's parasitics gave setup -2,181.8 ps at SS
# and the routed, extracted slice -2,235.8 ps: the detours through the engine
# that set the slice's timing are in the global route already. Its ECO on the
# routed database (slice ECO 14) then buffered them (7,015 slew pins to 201,
# setup to +0.2 ps) and had to route every signal net again, globally and in
# detail, to place 16,939 new and moved cells. Repaired here, the changed nets
# are routed again by the same router, which still holds every other net's
# route and the clock's wires, and the slice is routed in detail once.
#
# The flow's own repair in its global-route step stalled on slice run 12,
# because its incremental route ran without -allow_congestion and rerouted
# every net across an overflowing edge up to 30 times. GLOBAL_ROUTE_ARGS of
# the slice allow congestion, and the incremental routes here are capped at
# GRT_REPAIR_ITERATIONS extra iterations; the detailed router clears what
# overflow is left.

source [file join [file dirname [file normalize [info script]]] eco_repair.tcl]
set block [ord::get_db_block]

# Keep the clock as it is routed
# The clock nets are routed in detail, and the router skipped them. A cell on
# a clock net that the repair resized or moved would make a clock net dirty
# for the incremental route, and the router crashes on a net that it never
# loaded (addDirtyNet, seen when signal nets were made dirty after the clock
# pass of slice run 14). The registers, clock gates, SRAMs and tree cells are
# therefore not touched; the repair buffers and resizes the data path.
set clock_cells [dict create]
set clock_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "CLOCK"} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    lappend clock_nets [$net getName]
  }
  foreach iterm [$net getITerms] {
    dict set clock_cells [[$iterm getInst] getName] 1
  }
}
foreach name [dict keys $clock_cells] {
  [$block findInst $name] setDoNotTouch 1
}
puts "grt repair: [dict size $clock_cells] cells on clock nets kept, [llength $clock_nets] clock nets routed in detail"

# Parasitics
# The signal nets take the global route's estimate. The clock nets have wires
# and no route in the router, so that estimate leaves them without wire; they
# take the extraction of their own wires instead, read for each corner.
set clock_spef $::env(RESULTS_DIR)/5_1_clock.spef
proc grt_repair_parasitics {clock_nets clock_spef} {
  estimate_parasitics -global_routing
  if {[llength $clock_nets] == 0} {
    return
  }
  if {![file exists $clock_spef]} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set nets [get_nets $clock_nets]
    if {[llength $nets] != [llength $clock_nets]} {
      error "grt repair: [llength $nets] of [llength $clock_nets] clock nets found by name"
    }
    write_spef -nets $nets $clock_spef
  }
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $clock_spef
  }
}
file delete $clock_spef
grt_repair_parasitics $clock_nets $clock_spef
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
eco_open
eco_figures "global route"

# Slew and capacitance
# The global route's parasitics follow the detours, so the margins cover the
# detailed route's own drift and the new nets, which take the router's
# incremental route.
repair_design -slew_margin $::env(GRT_REPAIR_SLEW_MARGIN) -cap_margin $::env(GRT_REPAIR_CAP_MARGIN) -verbose
eco_figures "after repair_design"

# Setup, with a margin for the detailed route: slice run 14's setup at SS
# went from -2,181.8 ps on its global route to -2,235.8 ps routed and
# extracted. What the margin does not cover is left to the routed slice's ECO.
repair_timing -setup -setup_margin $::env(GRT_REPAIR_SETUP_MARGIN) -repair_tns 100 -verbose
eco_figures "after setup repair"

# Hold, with the HB delay cells, to a margin that routing the hold cells and
# the slices' place at the top (4 to 6 ps in flat timing) leave met. At most
# 1% of the cells may be added; at that cap the repair stops with RSZ-0060
# and the stage goes on with the cells placed so far.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
if {[catch {repair_timing -hold -hold_margin $::env(GRT_REPAIR_HOLD_MARGIN) -max_buffer_percent 1 -verbose} message]} {
  if {![string match *RSZ-0060* $message]} {
    error $message
  }
  puts "grt repair: hold repair stopped at its cap ($message)"
}
eco_figures "after hold repair"

# Legalize the changed cells and route their nets again
set changed [eco_changed]
global_route -start_incremental
eco_place $changed
global_route -end_incremental -allow_congestion -congestion_iterations $::env(GRT_REPAIR_ITERATIONS) \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_repair.rpt -verbose
puts "grt repair: [llength $changed] cells new, moved or resized"

# Judge the result on the new routes
grt_repair_parasitics $clock_nets $clock_spef
eco_figures "after the incremental route"
foreach name [dict keys $clock_cells] {
  [$block findInst $name] setDoNotTouch 0
}
