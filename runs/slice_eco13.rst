Slice ECO 13: the scripted ECO on slice run 13's routed database
=================================================================

The slice's ECO (``flow/svd_slice/eco.tcl``, ``make -C flow/svd_slice eco``)
was run on a copy of slice run 13's routed database in the variant ``eco13``.
Its repair session ran at 3 and 4 threads and its route session at 4. The
run tests the script. The clock of run 13 is known to be wrong (a detoured
trunk, ``runs/slice_13.rst``), so the timing figures below are not a result
for the slice.

Parasitics
----------

The slice has one SPEF, ``6_final.spef``, which the final report extracts with
the kit's only set of extraction rules. Both corners read that file, each by
``read_spef -corner``. The fast corner is therefore timed with the same wire
resistance and capacitance as the slow one, and no minimum-RC case is seen.
Sign-off extracts ASAP7 with one set too, so the ECO and sign-off see the
same wires. Read this way the routed slice gave sign-off's figures again:

====================================  ===================  ===================
figure                                ECO, extracted       slice run 13
                                                           sign-off
====================================  ===================  ===================
pins over the slew limit              7,305                7,304
pins over the capacitance limit       33                   33
setup WNS                             -2,485.6 ps          -2,486 ps at SS
hold WNS                              -1,309.7 ps          -1,310 ps at SS
====================================  ===================  ===================

Estimate against extraction
---------------------------

Nets that the repair makes or changes lose their extracted values and fall
back to the placement estimate, so the slew margin must cover what routing
adds to them. A separate session (one thread, 3 min 58 s) read each signal
pin's slew on the placement estimate and again on the SPEF:

===================  ===========  ======================================
estimate             pins         over 100 ps once routed
===================  ===========  ======================================
30 to 40 ps          140,721      256 (0.2%)
40 to 50 ps          81,948       743 (0.9%)
50 to 60 ps          61,516       1,350 (2.2%)
60 to 70 ps          25,804       1,310 (5.1%)
70 to 80 ps          6,450        1,127 (17.5%)
80 to 90 ps          2,009        1,002 (49.9%)
90 to 100 ps         859          703 (81.8%)
===================  ===========  ======================================

The median pin routed within 2% of its estimate, but the tail is long: of
the 6,661 signal pins over the limit once routed, only 2,965 had an estimate
above 70 ps. The tail is the detours through the engine. The ECO keeps 30% of
the slew limit in hand, so new nets stay below 70 ps, where 5% or fewer went
over. Routed wire was 31% longer than the tree's estimate (1,326,934 against
1,011,000 um), against 6% on the top (574,277 against 543,550 um), and the
capacitance margin is 25%. Hold is repaired to 12 ps, which covers the 5 ps
that routing the hold cells cost on the top (top run 9) and the 4 to 6 ps
that flat timing reads worse inside a block.

Repair
------

=======================  ==========  ==========  ===========  ===========
after                    slew pins   cap pins    setup WNS    hold WNS
=======================  ==========  ==========  ===========  ===========
placement estimate       521         0           -66.5 ps     -152.3 ps
extraction read          7,305       33          -2,485.6 ps  -1,309.7 ps
repair_design            703         0           -1,262.3 ps  -1,309.7 ps
setup repair             700         0           -1,084.7 ps  -1,309.7 ps
hold repair, eco_place   862         0           -1,084.7 ps  -1,232.7 ps
=======================  ==========  ==========  ===========  ===========

The repair's own lines::

   [INFO RSZ-0034] Found 6683 slew violations.
   [INFO RSZ-0039] Resized 2492 instances.
   [INFO RSZ-0038] Inserted 7792 buffers in 5797 nets.
   [INFO RSZ-0051] Resized 2761 instances: 262 up, 0 up match, 0 down, 2499 VT
   [INFO RSZ-0040] Inserted 170 buffers.
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0032] Inserted 1796 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.
   eco: 31130 cells changed, 14631 of them new, moved or of another layout
   eco: 24067 nets to route again, 39 of them clock nets

Of the 703 pins left after repair_design, about 640 are clock pins over the
50 ps clock limit, which repair_design does not buffer. The setup repair
stopped at its cap of 2,000 moves (setup TNS -1,771 to -1,737 ns over 8,722
endpoints), and the hold repair at its cap of 1% of the cells. The hold cells
cost setup (TNS -2,160 ns, 11,242 endpoints) and added 162 slew pins, because
the HB cells drive slowly. eco_place moved 31,125 cells by 0.1 um on average
and 17.4 um at most. The session took 23 min 31 s and peaked at 6.5 GB.

Nets routed again
-----------------

``eco_route`` releases every net on a changed cell's pins. In the third
run the changed cells' nets included 1,664 clock nets, because a hold cell
ahead of a scan input makes its register a changed cell, and a Vt swap,
which keeps the layout, released every net of its cell. The slice's ECO now
releases all nets only of cells that are new, moved or of another layout,
and otherwise only the nets of pins whose net changed. That came to 24,067
nets, 39 of them clock nets.
A stubbed session checked the choice on three edits: a Vt swap released
nothing, a resize released the cell's two nets, and a hold cell on a scan
input released the old and new scan nets but not the clock.

Route
-----

The global router routed only the 24,067 released nets, around the existing
wires, in 2 min 23 s with 5 congestion passes::

   M2              524146        172670           32.94%             6 /  0 / 6513
   M4              777331        268257           34.51%             6 /  1 / 5358
   Total          3101744        944463           30.45%            14 / 14 / 14601
   [INFO GRT-0014] Routed nets: 24067

The detailed router then took 18 min 51 s for pin access (4.2 GB) and 57 s
for track assignment, and started its first pass at 6.7 GB. Although only the
released nets were to be routed, the pass works over the whole die, and its
memory grew as in slice run 13's full route::

   Completing 10% with 0 violations.
   elapsed time = 00:03:19, memory = 16948.70 (MB).
   Completing 20% with 0 violations.
   elapsed time = 00:09:51, memory = 34854.01 (MB).

The machine's available memory fell below 6 GB at 42.7 GB of the router's
own, 34 min after the session started, and the session was stopped there.
No violation had been found in the fifth of the die that it had routed.
The route of the slice's ECO needs about as much memory as the slice's own
detailed route (43.7 GB at its peak in slice run 13), so it can run only
on a machine without other large jobs. The repaired database
(``6_eco_repair.odb``) and its net list are kept in ``eco13`` for it.

=====================  =============  ===========  ===================================
session                threads        time         peak memory
=====================  =============  ===========  ===================================
estimate against SPEF  1              3 min 58 s   6.4 GB
repair to eco_place    3              23 min 31 s  6.5 GB (22 min 13 s at 4 threads)
route                  4              34 min 2 s   42.7 GB, stopped at 20% of pass 0
=====================  =============  ===========  ===================================

Not run or not checked
----------------------

* The detailed route was stopped (see above), so the final report, GDS and
  sign-off of the ECO's database were not run, and the slew margin's effect
  on routed wire is not known.
* The ECO times against ``6_final.sdc`` as the flow wrote it, so port budgets
  count from the tree's estimated clock arrival, not the routed one.
* Three repair runs came before the one reported here. The first, with no
  cap on setup moves, was stopped 10 minutes into the session after about
  520 moves (setup WNS -1,116 ps). In the second, RSZ-0060 ended the script
  at the hold cap, so the script now goes on from it. The third completed
  with the same repair figures as the fourth and released the nets as
  ``eco_route`` does.
* Whether 5 congestion passes are enough for the detailed router was not
  compared with more passes.
