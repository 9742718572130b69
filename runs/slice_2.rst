Slice run 2: congestion in the SRAM channels
============================================

Global routing of run 1's repaired placement (``congestion.tcl`` on
``3_6_place_repair_timing.odb``) did not converge. A run with the stock 50
extra iterations was still overflowing after 48 (about 50 minutes), and one
capped at 5 iterations ended with::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1066426        554280           51.98%             4 /  1 / 11877
   M3             1485098        682445           45.95%             0 /  5 / 998
   M4             1141669        410843           35.99%             3 /  1 / 11935
   M5             1095631        178450           16.29%             1 /  4 / 181
   Total          4788824       1826018           38.13%             8 / 11 / 24991

Diagnosis
---------

The overflow is not spread over the slice. Of the 10,919 overflowing tiles in
the congestion report, 10,121 lie over the SRAM row, 468 in the channel
between vector_ram2 and factor_ram0, 98 in the other channel, 93 in the band
and 3 east of the row. All of them report horizontal congestion with a
capacity of 0, that is, wires crossing an SRAM, where M2 to M4 are blocked
and M5 runs only north-south.

The nets behind them join cells in a channel to drivers east of the row, for
example::

   NET net80684
      u_givens.g_rot[1].u_rot.g_stage[4].u_stage.y1_out[10]$_DFF_P_/D  at 84.5 140.7
      place80685/Y BUFx6f_ASAP7_75t_L                                  at 130.4 142.8

Global placement saw the channels as free space and filled them with engine
logic (41% and 51% of their area), because wire length is estimated straight
across the SRAMs. Every such net then has to leave by the channel's south
mouth, up to 80 um away, or cross an SRAM.

Fix tried
---------

A partial placement blockage (at most 25% cells) over both channels was added
in ``macros.tcl``, to keep room for the pin registers and hold buffers of each
SRAM pair. Global placement honoured it, but detailed placement then failed::

   [INFO DPL-0034] Detailed placement failed on the following 1327 instances:
   [INFO DPL-0035]  u_entry_ram.read_factor\[118\]$_DFFE_PP_
   [ERROR DPL-0036] Detailed placement failed.

The partial blockage is not kept in the committed floorplan. The next run
makes it soft, which should keep global placement out of the channels and
still let legalization and repair use them. The slice's congestion at the
SRAM row therefore stays open (design review, R7).

Not checked
-----------

Timing was not judged in this run, because it stopped at detailed placement.
