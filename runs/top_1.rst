First placement of limpkin_svd
==============================

The top was floorplanned and placed on the slice abstract that the slice flow
wrote from its placed database (``build/svd_slice/views``: LEF of 282.3 x
177.4 um, Liberty at SS and FF). The commands were ``make top-detail-place
THREADS=8``, ``make top-report`` and ``make top-picture``. The abstract has no
clock tree inside the slice and the SRAMs have only a typical view, so every
slack below is an estimate.

.. image:: img/limpkin_svd_place.png

Outline
-------

``flow/limpkin_svd/outline.py`` derived the die from the slice's LEF as
2 x 282.31 + 44 + 4 x 5 = 628.67 um by 2 x 177.39 + 10 + 2 x 5 = 374.76 um.
The slices stand R0 on the west and MY on the east, the horizontal channel is
10.53 um and the centre column 43.78 um, with the two intake SRAMs under the
PHY pins and a 10.33 um channel between their pin edges. The M6 straps are
23.76 um apart and clear of the band from 176.71 to 197.24 um (the channel
and 5 um of each slice edge), which is kept for the fabric bus.

Problems met on the way
-----------------------

Synthesis kept a parameter on the black-box slice instances, and the netlist
did not load::

   [ERROR STA-0171] .../1_2_yosys.v line 54227, syntax error

read_slang gives the svd_slice black box a parameter ``s``. The canonicalize
hook ``blackbox.tcl`` unsets it.

``place_macro`` moved the north slices 2.2 um down to align their pins, which
left a channel of 7.5 um. The slices are now placed on a 0.432 x 2.16 um grid
(the common multiple of the site and the M4/M5 pitches) with ``-exact``, and
``macros.tcl`` stops when the channel leaves 8 to 12 um.

Timing-driven global placement stopped in its own buffering, virtual or kept::

   [CRITICAL RSZ-2008] buffering pin wire6561/Y: wire step options empty

The top is placed without the timing-driven mode (``GPL_TIMING_DRIVEN = 0``)
and the resize step repairs the long nets afterwards.

Detailed placement then failed on 254 repair buffers (``DPL-0036``). Some
stood over the slices, out of reach of any row, and the rest stood among the
fabric stages, where the fences keep out every cell that is not a member.
``evict.tcl`` moves cells off the slices to the nearest edge (3,052 cells) and
drops the fences before legalization. The largest move was then 9.8 um.

On the first (placeholder) outline, ``repair_design`` turned ``scan_en``
into one chain of 40 repeaters, 2.1 ns long against the flow's 1.25 ns bound.
``scan_enable.tcl`` now builds a two-level tree before repair (28 BUFx4 over
20 um tiles, 9 BUFx12f over 80 um tiles). The worst ``scan_en`` path went
from -921.6 ps to +383.0 ps of slack on that outline.

Results
-------

Slack is setup at SS with the aging derate, ideal clocks, placement and then
global-route parasitics (``flow/limpkin_svd/report.tcl``)::

   Slack placed clk_core setup    257.3 ps  row_ready
   Slack placed clk_fab  setup    306.7 ps  u_fab_pipe.west_data[45]$_DFFE_PP_/D
   Slack routed clk_core setup    253.7 ps  u_collector.grant[1]$_SDFF_PN0_/D
   Slack routed clk_reg  setup    551.9 ps  s_axi_bvalid
   Slack routed clk_fab  setup    178.9 ps  u_fab_pipe.west_data[280]$_DFFE_PP_/D

=================================  ============  =============
figure                             target        this run
=================================  ============  =============
clk_core setup slack, placed, SS   >= -62 ps     +257.3 ps
clk_core setup slack, routed, SS                 +253.7 ps
clk_fab setup slack, routed, SS    >= 0          +178.9 ps
global-route overflow              0             0
instances (taps included)                        32,377
repair buffers                                   12,093
standard-cell area                               about 2,870 um2
=================================  ============  =============

The fabric channel's track use, from the global-route guides at a quarter and
three quarters of the die width (``channel.py``), was:

=====  ========  ====  ===========  ====
layer  cut (um)  nets  kept tracks  use
=====  ========  ====  ===========  ====
M2     157.2     55    59           94%
M2     471.5     54    59           92%
M4     157.2     169   165          103%
M4     471.5     147   165          89%
M6     157.2     117   241          49%
M6     471.5     92    241          38%
=====  ========  ====  ===========  ====

The router kept to its capacity overall, but M4 in the channel is well over
the 70% that the floorplan allows, while M6 is half empty. The west cut also
carries the AXI4-Lite nets on their way from the west edge to ``regs``.

Checks on the placed top
------------------------

``make check-floorplan-top`` passed 14 items (pins by edge, layers, row
keep-outs of 1 um, slice orientation and quadrant, the 10.53 um channel, the
intake SRAMs in the column's north half, both fabric stages in their halves)
and listed one miss, the unstitched scan chains. ``make signoff-early-top`` on
the placed database gave SIGNOFF PARTIAL with lock, placement (taps), sdc,
constrained and exceptions passing::

   PASS  placement    2 of 2 items passed, 5 s
   PASS  constrained  19 of 19 items passed, 27 s
   PASS  sdc          24 of 24 items passed, 28 s

What failed or was not checked
------------------------------

- The channel's M4 use (103%) misses the 70% target. Run top_2 takes more M4
  away from the router in the channel to move the bus to M6.
- In the flow mode, ``test_mode`` has a 1.25 ns bound that also covers its path
  through the reset bypass into ``regs`` and out on ``s_axi_awready``, which
  misses by 1,216 ps (TNS -3.5 ns, all on ``test_mode``). The sign-off modes
  hold ``test_mode``, so this path does not exist there.
- Hold, the clock tree, routing and every sign-off check after placement were
  not run. The top's four scan chains are not stitched.
