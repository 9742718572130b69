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
# detail, to place 16,939 new and moved cells. Repaired here, only the changed
# nets are routed again, by the router that still holds every other net's
# route, and the slice is routed in detail once.
#
# The repair needs the router's own routes. Read back from a database whose
# clock nets have wires, the router holds none (grt::have_routes is false
# and estimate_parasitics stops with EST-0005), and with the guides read back
# from a file repair_design stopped on RSZ-0074 (a net's route tree did not
# reach its pins). So the repair runs in the signal route's session.
#
# The flow's own repair in its global-route step stalled on slice run 12,
# because its incremental route ran without -allow_congestion and rerouted
# every net across an overflowing edge up to 30 times. The slice's
# GLOBAL_ROUTE_ARGS allow congestion, and the incremental route after the
# repair is capped at GRT_REPAIR_ITERATIONS extra iterations; the detailed
# router clears what overflow is left.

source $common_dir/eco_repair.tcl
set block [ord::get_db_block]

# Clock nets routed in detail
# The trunk and leaf passes routed the clock nets in detail. The signal
# route loaded them too, so a repair that resizes or moves a register makes
# its clock net dirty without harm; the wire of such a net no longer reaches
# the moved pin and is taken off below, so that the detailed router routes
# the net again from its guides. (Held as do-not-touch instead, the
# registers refused buffers at their D pins, RSZ-3006.)
set clock_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
    lappend clock_nets [$net getName]
  }
}
puts "grt repair: [llength $clock_nets] clock nets routed in detail"

# Parasitics
# The signal nets take the global route's estimate. The clock nets have wires
# and no estimate, so their wire counts as ideal in these figures, as in the
# signal route's own report. Their extraction cannot be added: read with
# read_spef after the estimate, it left every other net without parasitics
# (slice run 15: setup read +165.3 ps where the estimate alone gave
# -1,643.4 ps; the top's global route +123.4 against -13.1 ps).
estimate_parasitics -global_routing
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
eco_open
eco_figures "global route"

# The repair on a snapshot of those parasitics
# With the global route as its parasitics source, the repair routes every net
# that it changes again at once, and on slice run 15 repair_design got through
# 9,000 of 166,702 nets in 13 minutes, about four hours for one pass. The
# estimate is therefore written as a SPEF and read back for each corner, with
# the placement as the source for what the repair changes, as the routed ECO
# reads its extraction; the changed nets are routed again once, after the
# repair, by the incremental route below.
# The estimate writes one file for each corner, named after it
set grt_spef $::env(RESULTS_DIR)/5_1_grt_estimate.spef
estimate_parasitics -global_routing -spef_file $grt_spef
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner [file rootname $grt_spef]_$corner.spef
}
eco_figures "global route, read back"
global_route -start_incremental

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

# Hold is left to the routed slice's ECO, on the extraction: here the clock
# nets count as ideal wire, which misstates each register's clock arrival,
# and hold rests on exactly that.

# Legalize the changed cells and route their nets again
set changed [eco_changed]
eco_place $changed

# Clock nets to route again
# The clock nets are routed in detail before the signal route, and the
# detailed router keeps their wires. Two kinds of clock net need a new route:
# - a net whose wire on M1 to M3 covers a signal pin of a cell that the
#   repair added or moved: on slice run 15, 949 of the repair's 5,773 changed
#   cells had one, and its detailed route kept 53,889 violations through its
#   second pass (runs/slice_15.rst);
# - a net on a clock pin of a changed cell (a resized, swapped or moved
#   register or clock gate): its wire no longer fits the pin.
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

# The incremental route routes a changed net again only where its pins moved
# on the router's grid, and takes the wire off every changed net either way.
# A clock net whose wire is taken off while its pins stay put is left with
# neither wire nor route: on slice run 15, 276 of 1,231 released nets were
# (their sinks had been disconnected and connected again, which changes no
# pin). So the release runs in two incremental routes: in the first each
# released net has lost one sink pin, so that its pins have changed and it
# is routed without that pin; in the second the pin is back, the pins have
# changed again, and the net is routed whole.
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

# The incremental route writes a congestion report under the name that the
# signal route was given, read back from memory that no longer holds it: on
# slice run 15 it came out under a garbled name in the working folder, three
# times. The incremental routes therefore run from the reports folder, where
# such a file does no harm.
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

# Every clock net has its wire or a new route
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
# The worst path on the new routes, with its nets' loads, so that a loss in
# the incremental route can be traced to its nets (slice run 15 went from
# +20.2 ps after the repair to -1,073.8 ps after it, and the log held no path)
report_checks -path_delay max -fields {slew cap fanout} -digits 1
