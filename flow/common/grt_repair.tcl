# Repair on the global route's parasitics (slice)

# Run in the signal route's session
# The repair needs the router's own routes. A database whose clock nets have
# wires reads back with none (grt::have_routes false, EST-0005), and guides
# read from a file stop repair_design with RSZ-0074. global_route_signal.tcl
# therefore sources this file when GRT_REPAIR is 1, after writing
# 5_1_grt_signal.odb.
source $common_dir/eco_repair.tcl
set block [ord::get_db_block]

# List the clock nets routed in detail
# A repair that resizes or moves a register leaves its clock wire short of the
# pin. Such wires are taken off below, so that the detailed router routes the
# net again from its guides. Registers are not held as do-not-touch, because
# they then refuse buffers at their D pins (RSZ-3006).
set clock_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
    lappend clock_nets [$net getName]
  }
}
puts "grt repair: [llength $clock_nets] clock nets routed in detail"

# Estimate the signal nets on the global route
# The clock nets have wires and no estimate, so their wire counts as ideal
# here. Their extraction cannot be added, because read_spef after the estimate
# leaves every other net without parasitics (setup read +165.3 against
# -1,643.4 ps, runs/slice_15.rst).
estimate_parasitics -global_routing
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
eco_open
eco_figures "global route"

# Repair on a snapshot of the estimate
# With the global route as the parasitics source, every change is routed
# again at once, and repair_design took 13 minutes for 9,000 of 166,702 nets
# (runs/slice_15.rst). The estimate is therefore written as SPEF, one file for
# each corner named after it, and read back, with the placement estimate for
# what the repair changes. The changed nets are routed once, after the
# repair.
set grt_spef $::env(RESULTS_DIR)/5_1_grt_estimate.spef
estimate_parasitics -global_routing -spef_file $grt_spef
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner [file rootname $grt_spef]_$corner.spef
}
eco_figures "global route, read back"
global_route -start_incremental

# Repair slew and capacitance
# The global route's parasitics already follow the detours, so the margins
# cover the drift of the detailed route and the new nets.
repair_design -slew_margin $::env(GRT_REPAIR_SLEW_MARGIN) -cap_margin $::env(GRT_REPAIR_CAP_MARGIN) -verbose
eco_figures "after repair_design"

# Repair setup with a margin
# The margin covers the detailed route, which took setup at SS from
# -2,181.8 ps on the global route to -2,235.8 ps extracted
# (runs/slice_14.rst). The ECO repairs what is left.
repair_timing -setup -setup_margin $::env(GRT_REPAIR_SETUP_MARGIN) -repair_tns 100 -verbose
eco_figures "after setup repair"

# Hold is left to the ECO on the extraction, because here the clock wire
# counts as ideal, which misstates the clock arrival that hold rests on.

# Legalize the changed cells
set changed [eco_changed]
eco_place $changed

# Find the clock nets to route again
# The detailed router keeps clock wires, so two kinds of clock net need a new
# route:
# - a net whose wire on M1 to M3 covers a signal pin of a changed cell
# - a net on the clock pin of a changed register or clock gate, whose wire
#   no longer fits the pin
proc grt_clock_conflicts {changed} {
  set bin 2000
  set grid [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} {
      continue
    }
    set itr [odb::dbWirePathItr]
    $itr begin [$net getWire]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    while {[$itr getNextPath $path]} {
      while {[$itr getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia] || [[$path_shape cget -layer] getName] ni {M1 M2 M3}} {
          continue
        }
        set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $net]
        for {set gx [expr {[$shape xMin] / $bin}]} {$gx <= [$shape xMax] / $bin} {incr gx} {
          for {set gy [expr {[$shape yMin] / $bin}]} {$gy <= [$shape yMax] / $bin} {incr gy} {
            dict lappend grid $gx,$gy $box
          }
        }
      }
    }
  }
  set nets [dict create]
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set own [$iterm getNet]
      if {$own ne "NULL" && [$own getSigType] eq "CLOCK" && [$own getWire] ne "NULL"} {
        dict set nets [$own getName] $own
        continue
      }
      if {[$iterm getSigType] eq "CLOCK"} {
        continue
      }
      set pin [$iterm getBBox]
      for {set gx [expr {[$pin xMin] / $bin}]} {$gx <= [$pin xMax] / $bin} {incr gx} {
        for {set gy [expr {[$pin yMin] / $bin}]} {$gy <= [$pin yMax] / $bin} {incr gy} {
          if {![dict exists $grid $gx,$gy]} {
            continue
          }
          foreach box [dict get $grid $gx,$gy] {
            lassign $box x0 y0 x1 y1 net
            if {$x1 > [$pin xMin] && $x0 < [$pin xMax] && $y1 > [$pin yMin] && $y0 < [$pin yMax]} {
              dict set nets [$net getName] $net
            }
          }
        }
      }
    }
  }
  return $nets
}

# Release the clock nets in two routes
# The incremental route routes a marked net again only where its pins moved
# on the router grid, yet takes the wire off every marked net. A released net
# whose pins stayed put would keep neither wire nor route (runs/slice_15.rst).
# Each released net therefore loses one sink pin for the first incremental
# route and gets it back for the second, so that its pins change both times
# and the second route takes it whole.
set clock_released [grt_clock_conflicts $changed]
set released_sinks {}
dict for {name net} $clock_released {
  odb::dbWire_destroy [$net getWire]
  set sink ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [$iterm getIoType] eq "INPUT"} {
      set sink $iterm
      break
    }
  }
  if {$sink eq ""} {
    error "grt repair: clock net $name has no sink pin"
  }
  $sink disconnect
  lappend released_sinks $sink $net
}
puts "grt repair: [dict size $clock_released] clock nets released (wire over a changed cell's signal pin, or on a changed cell's clock pin)"

# Run the incremental routes from the reports folder
# The incremental route writes a congestion report under a garbled name in
# the working folder, because it reads the name from memory that no longer
# holds it. Congestion is allowed and the extra iterations are capped at
# GRT_REPAIR_ITERATIONS, because without -allow_congestion the route reroutes
# every net across an overflowing edge up to 30 times (runs/slice_14.rst).
set grt_repair_dir [pwd]
cd $::env(REPORTS_DIR)
global_route -end_incremental -allow_congestion -congestion_iterations $::env(GRT_REPAIR_ITERATIONS) \
  -verbose
global_route -start_incremental
foreach {sink net} $released_sinks {
  $sink connect $net
}
global_route -end_incremental -allow_congestion -congestion_iterations $::env(GRT_REPAIR_ITERATIONS) \
  -verbose
cd $grt_repair_dir
puts "grt repair: [llength $changed] cells new, moved or resized"

# Check every clock net for wire or route
set unguided {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] eq "CLOCK" && [$net getWire] eq "NULL"
      && [llength [$net getGuides]] == 0} {
    lappend unguided [$net getName]
  }
}
if {[llength $unguided] > 0} {
  error "grt repair: [llength $unguided] clock nets have neither wire nor route, [lrange $unguided 0 4]"
}

# Judge the result on the new routes
estimate_parasitics -global_routing
eco_figures "after the incremental route"
# Report the worst path with its loads
# The path names the nets that lose timing in the incremental route, which
# can undo the repair (+20.2 to -1,073.8 ps, runs/slice_15.rst).
report_checks -path_delay max -fields {slew cap fanout} -digits 1
