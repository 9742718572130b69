Slice run 3: soft blockages over the SRAM channels
==================================================

Run 3 repeats run 1 from the macro placement on, with a soft placement
blockage over each of the two shared channels (``macros.tcl``). Global
placement then left the channels almost empty, and detailed placement
succeeded. Global routing was capped at 5 extra iterations, as in the capped
look at run 1 (``runs/slice_2.rst``).

Results
-------

====================================  ===============  ===============
figure                                run 1            run 3
====================================  ===============  ===============
cells in channel 1 / channel 2        41% / 51%        1.1% / 1.6%
cells in the band / east of the row   59% / 54%        60% / 60%
global-route overflow (5 iterations)  24,991           15,012
overflow on M2 / M3 / M4 / M5         11,877 / 998 /   8,807 / 8 /
                                      11,935 / 181     6,197 / 0
overflowing tiles over the SRAMs      10,121           9,797
setup WNS at SS after repair          -158.2 ps        -209.2 ps
setup TNS at SS after repair          -2,230 ns        -2,892 ns
hold WNS at SS / FF                   +10.5 / +0.2 ps  +10.8 / +0.2 ps
hold buffers                          664              246
area after repair                     29,921 um2       29,954 um2
SLVT share                            13.7%            13.2%
====================================  ===============  ===============

From the capped global route::

   M2             1066573        561538           52.65%             3 /  0 / 8807
   M4             1141669        425815           37.30%             4 /  0 / 6197
   Total          4788971       1817582           37.95%             7 /  2 / 15012
   [WARNING GRT-0115] Global routing finished with congestion.

The pictures below were written by ``make -C flow/svd_slice grt
CONGESTION_ITERATIONS=5`` (``flow/svd_slice/congestion.tcl``) from this
run's repaired placement. The first shows cell density, with the two empty
channels between the SRAMs. The second shows global-route usage, which is
high over the whole band and the engine, not only at the channel mouths.

.. image:: img/slice_placement.png

.. image:: img/slice_congestion.png

Diagnosis
---------

The overflow left over the channels themselves is 25 tiles. Nearly all the
rest lies over the SRAMs and still has zero capacity. It comes from 253 nets,
mostly the SRAMs' write data, whose drivers sit east of the row while the pins
face a channel, for example::

   NET net104918
      u_entry_ram.factor_ram0.u_ram/wd_in[0]  at 95.3 92.3
      place104919/Y BUFx5_ASAP7_75t_L          at 140.8 131.8

Such a net must go down the channel and round by the band, and the router,
stopped after five iterations, still takes the straight path across
factor_ram1. Repair also placed wire buffers on those straight lines, because
its parasitic estimate ignores the SRAMs.

Setup got 51 ps worse, because the engine logic that run 1 spread into the
channels is now packed into the band and the east part. Both failing path
groups of run 1 remain and are still set by the RTL (rotation stages at
-208 ps, gain correction and write-back at -209 ps).

Decision
--------

The soft blockages stay, since they remove the channel overflow that the
plan warned of (R7) and cut the total by 40%. The usage map also shows that
the band and the engine area are close to full on M2 to M4 at this cell
count, so the outline leaves little routing margin whatever the channels do. The next step is to hold each
SRAM's read and write registers in the channel or band beside its pins, as
the plan intends, so that only register-to-register wires use the channel
mouths, and then to judge the route with the full 50 iterations.

Not checked
-----------

The global route was capped at 5 extra iterations, so its overflow is a
first look, not a verdict. No clock tree was built. The SRAM timing rests on
the typical-only fakeram view and is an estimate.
