Top run 13: the top on the routed slice's views, to its global route
====================================================================

Run 13 is a trial of the top's flow on views written from a routed slice
instead of the slice tree's: slice run 16's routed database before its ECO
(``6_final.odb``, the flow's extraction; setup -223.4 ps and 4,746 slew
pins inside the slice, ``runs/slice_16.rst``), written one corner a session
by ``flow/svd_slice/views.tcl`` (``make slice-final-views``), with its GDS.
The top was built from an empty top build folder of its own on commit
b022187 with ``make top-final-place top-final-cts top-final-grt
SIGNOFF_THREADS=4``, beside the closure run's slice placement and tree
(slice run 17). The detailed route was not run: it would have run beside
the slice's global and detailed routes, which take 31 and 45 GB of the
machine's 47. The slice views of run 17 will differ; this run shows how the
top's flow behaves on a routed slice's clock-to-output and latency, not the
closure figures.

=====================  ===========  ========  =========================================
step                   time         peak      result
=====================  ===========  ========  =========================================
``top-final-place``    8 min 24 s   1.7 GB
``top-final-cts``      4 min 15 s   1.5 GB
``top-final-grt``      38 min 12 s  7.5 GB    repair on the global route: 154 buffers
                                              in 456 nets for 496 slew pins; clock
                                              passes and signal route, 600,767 um
=====================  ===========  ========  =========================================

On the global route's parasitics (the flow's corners, placement estimate on
nothing, SS and FF)::

   Clock report: trunk nets 187, span 4955 um, routed 5104 um (1.03), on M6 and M7 96.2%
   Clock report: clk_core latency 189.3 to 693.6 ps (mean 612.9) at 1617 pins
   Clock report: clk_reg latency 653.4 to 706.5 ps (mean 665.0) at 73 pins
   Clock report: clk_fab latency 455.3 to 483.2 ps (mean 455.6) at 604 pins
   worst slack max -23.69
   worst slack min -5.39
   tns max -23.69

The one setup miss is the path of top run 9: ``u_slice0/row_ready``, 746.2
ps after the slice's clock pin on the routed slice's view, through the
intake's selection (an AO22x2 driving 33.7 fF with a 193 ps slew, then eleven
wire buffers to the centre column) into a clock gate's enable
(``_11814_/ENA``), -23.7 ps. The AO22x2 output is over the 100 ps slew limit
on these parasitics; the top's ECO, which repairs slew, capacitance, setup
and hold on the extraction (``flow/limpkin_svd/eco.tcl``), met setup on
this path on the slice tree's views (top run 12). The trunk share stays
above 95% on M6 and M7 (96.2%) and the trunk is at its planned length (1.03
routed over spanned).

Nothing in the top's flow was changed for this run; the closure run builds
the top on slice run 17's views.
