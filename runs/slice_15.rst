Slice run 15: rebuilt to the signal route, repair on the global route tried
==========================================================================

Run 15 builds the slice again from synthesis on the present flow, variant
``base``: placement, tree, the clock's trunk pass and leaf pass, and the
signal route. It is the first slice run with the trunk routed in a pass of
its own, and the first try of a timing repair on the global route's
parasitics, which would let the slice be routed in detail once with its
detours already buffered, in place of the routed ECO that slice ECO 14 found
needs a second global and detailed route of every signal net. The run was
not routed in detail.

Stages
------

Steps of ``make signoff`` through ``scripts/signoff_steps.sh``, 8 threads:

=====================  ================  =========  ==========================================
step                   time              peak       result
=====================  ================  =========  ==========================================
``slice-final-place``  34 min 35 s       2.5 GB     setup +2.6 ps at SS after the repair,
                                                    148,301 cells, SLVT 15.7%
``slice-final-cts``    29 min 59 s       3.7 GB     the repair after the tree took 21.6 min
trunk pass             32 min            28.1 GB    1,615 trunk nets; 90.9% of their global
                                                    route on M4 and M5, then their detailed
                                                    route
leaf pass              35 min            30.6 GB    trunk wire 95.2% on M4 and M5, from the
                                                    wires; clk_core 414.6 to 501.4 ps at SS
                                                    (no clock wire in the estimate)
signal route           75 min            6.1 GB     1,574,766 um, overflow 4 after 50 extra
                                                    iterations; setup -1,643.4 ps, hold
                                                    -60.6 ps at SS on its parasitics (TNS
                                                    -837.4 ns)
=====================  ================  =========  ==========================================

The trunk share after the leaf pass, 95.2%, meets the required 95% before
the signal nets are routed; run 14, with every clock net in one pass, had
91.3%. It still has to come through the detailed route.

Repair on the global route: three tries
---------------------------------------

All three ran in the signal route's session or on its database
(``5_1_grt_signal.odb``, kept).

1. In the session, with the registers, clock gates and tree cells held as
   do-not-touch, the step stopped before the repair: looked up by name, 96 of
   the 3,623 clock nets, those with brackets in their names, were not found.
   On the top's global route, tried next, do-not-touch registers refused the
   hold repair's buffers at their D pins (RSZ-3006), so the step no longer
   holds them.
2. In a session of its own on ``5_1_grt_signal.odb``: the router reads no
   routes from a database whose clock nets have wires (``grt::have_routes``
   false, EST-0005). With the guides written out and read back as routes,
   ``repair_design`` stopped on RSZ-0074 (a net's route tree did not reach
   its pins), on the top's global route.
3. In the session again, the global route as the repair's parasitics
   source: ``repair_design`` worked through 9,000 of 166,702 nets in 13
   minutes, because each change is routed again at once; a pass would take
   about four hours. It was stopped.

A fourth form is in the flow now and has run only on the top's global route:
the estimate is written as a SPEF and read back for each corner, the
placement is the source for changed nets, as in the routed ECO, and the
changed nets are routed once, incrementally, after the repair. On the top it
read within 0.4 ps of the estimate and ended at +0.6 ps of setup after the
incremental route (77 cells changed, 44 nets routed again).

Two readings of the slice's global route were wrong and are not figures of
the design: with the clock's extraction read after the estimate, setup read
+165.3 ps and 35 slew pins, because ``read_spef`` left every other net
without parasitics. The step now reads the estimate alone, on which the
clock's wire counts as ideal.

What is next
------------

The slice's signal route is repeated with the repair of the fourth form,
then routed in detail once, then its ECO on the extraction for what is
left, with hold (the repair on the global route leaves hold to the ECO).
