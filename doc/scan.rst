Scan
====

Every flop of Limpkin-SVD is a scan flop. After the floorplan,
``scripts/scan_swap.tcl`` replaces each ``DFFHQN`` with an ``SDFHx1`` of the
same flavour and ties its ``SI`` to its own ``D``, and the clock gates
(``ICGx1``) already take ``scan_en`` on ``SE``. After global placement,
``scripts/scan_stitch.tcl`` links the flops into chains by location, one clock
domain to a chain, and drives the ``scan_out`` ports from the chain ends.
``SDFHx1`` has only the inverted output ``QN``, so a chain inverts once at
every flop.

Chains
------

A slice has 8 chains on ``clk_core``. The top has its own 4 chains on bits 32
to 35, and bits 0 to 31 pass through the four slices, 8 bits to a slice in
instance order (``u_slice0`` on bits 0 to 7). The length of each chain
changes with every new netlist. The lengths of the final netlists are given
in the `Integration notes <integration.html>`__, "Scan".

Chain ``k`` runs from ``scan_in[k]`` to ``scan_out[k]``. With ``scan_en`` and
``test_mode`` at 1, a bit applied to ``scan_in[k]`` appears on
``scan_out[k]`` after as many rising edges as the chain has flops, inverted
if that number is odd.

Ordering rule
-------------

The stitch traces every flop's clock pin back through buffers, inverters and
clock gates to a clock port. That port is the flop's domain. Every domain
gets one chain, and the level's remaining chains are shared in proportion to
the domains' flops, by largest remainder. At the top this gives ``clk_core``
(1,611 flops) two chains and ``clk_reg`` (73) and ``clk_fab`` (604) one each,
in that order of bits.

Within a domain the flops are sorted by height and cut into one horizontal
strip for each of the domain's chains, whose lengths differ by at most one.
Each strip is cut into an even number of bands of about sqrt(3 A / N) height,
where A is the area of the strip's bounding box and N its number of flops,
which balances the steps along a band against the steps across it. The bands
are walked away from the side of the chain's ports and back in turn, so that
both ends of the chain lie on that side. Each chain is then run from the end
that gives the shorter wires to its two ports. A chain that ends far from its
ports misses the cycle in the flow's timing at that end (-193 ps at
``scan_out[2]`` before repair in slice run 8), so every chain ends on its
ports' side.

The first stage of each synchronizer is then moved directly ahead of its own
second stage, so that its output still feeds only that flop, scan path
included, and no chain can end on it. A first stage whose output reaches no
single flop is moved to the start of its chain if it would end one. The first
stages are found by name:

==========  ==================================================================
level       ``SCAN_SYNC_FIRST``
==========  ==================================================================
slice       none (one clock, and the reset arrives synchronized)
top         ``*reset_sync.stage1_n*``, ``u_regs.reg_reset_seen_n*``,
            ``u_regs.command_seen*``
==========  ==================================================================

``clk_reg`` is timed as a related clock, so the two ``regs`` flops are not
synchronizers in the crossing check. They are kept off the chain ends all the
same.

Ports
-----

The first flop's ``SI`` is connected to the ``scan_in`` net, after its port
buffer if the flow has added one. At the end of the chain, the tie cell that
held ``scan_out`` low is removed. Where the tie drove the port directly (the
slice), a ``BUFx2_ASAP7_75t_L`` is placed at the port and driven by the last
flop's ``QN``. Where a port buffer stood behind the tie (the top), that buffer
is driven by the last flop instead.

The stitch stops with an error on a flop without a scan twin, a flop whose
clock reaches no listed clock port, a missing or already loaded port, a port
not held by a tie cell, and a synchronizer pattern that matches no flop. It
then walks every chain in the database from its ``scan_in`` port and stops if
a flop is reached twice, a chain's length differs from the plan, the port is
not driven by the chain's last flop, or a scan flop is on no chain.

Flow settings
-------------

The stitch is sourced as the flow's ``POST_GLOBAL_PLACE_TCL`` hook and reads
its settings from the environment.

==================  ==========  ==========================  =========================================
variable            slice       top                         meaning
==================  ==========  ==========================  =========================================
SCAN_CHAINS         8           4                           chains on this level
SCAN_FIRST_BIT      0           32                          ``scan_in`` bit of the first chain
SCAN_CLOCKS         clk_core    clk_core clk_reg clk_fab    domains, in the order of their bits
SCAN_SYNC_FIRST     (empty)     see above                   name patterns of first stages
SCAN_CHAIN_FILE     default     default                     ``$RESULTS_DIR/scan_chains.txt``
==================  ==========  ==========================  =========================================

The log prints one line for each chain, with its clock, length, the
flop-to-flop wire length and the first and last flop::

   Scan stitch: chain  clock      length  wire um  first flop / last flop
   Scan stitch:    34  clk_reg        73      162  u_regs.aw_word\[0\]$_DFFE_PP_ / u_reg_reset_sync.stage2_n$_DFF_P_

The chain file holds a line ``chain IN OUT CLOCK LENGTH`` for each chain,
followed by its flops from ``scan_in`` to ``scan_out``, one a line.

To stitch a saved database by hand, for example to try a change of the
ordering, you can run the stitch on a copy::

   SCAN_ODB=3_3_place_gp.odb SCAN_OUT_ODB=stitched.odb SCAN_OUT_V=stitched.v \
   SCAN_CHAINS=8 SCAN_FIRST_BIT=0 SCAN_CLOCKS=clk_core SCAN_CHAIN_FILE=chains.txt \
   openroad -exit -no_init tests/scan/stitch_odb.tcl

Shift simulation
----------------

``scripts/scan_shift.py`` shifts a random pattern through every chain of a
netlist with Verilator and compares every ``scan_out`` bit with the stream
that the chain file predicts. It builds its cell models in the build folder
from the ASAP7 RVT models of the platform, with the L and SL names added. The
kit's flops are written as UDP tables, which Verilator cannot read, so each
flop keeps the kit's own input logic (the scan mux) and gets a behavioural
register in place of the table. The SRAM and the clock gate are the bench's
own models in ``tb/models``.

The bench (``tests/scan/scan_shift_tb.sv``) drives every clock of the chain
file from one 100 MHz clock, holds ``test_mode`` at 1 and every other input at
0. It gives one capture edge with ``scan_en`` at 0, so that the scan mux of
every flop is simulated, and then shifts for the longest chain plus 32 cycles
with ``scan_en`` at 1. Each ``scan_in`` bit gets its own random stream, so a
chain that arrives on the wrong output fails as well. The closing line counts
the chains that passed and failed, and the script exits with an error on any
failure.

To check the slice from its stitched database::

   python3 scripts/scan_shift.py --odb build/svd_slice/results/asap7/svd_slice/base/3_3_place_gp.odb \
     --top svd_slice --chains build/svd_slice/results/asap7/svd_slice/base/scan_chains.txt \
     --work build/scan/svd_slice

At the top, each slice is replaced by a model that shifts ``scan_in[k]`` to
``scan_out[k]`` through as many inverting stages as the slice's chain file
gives, with the ports read from the slice's netlist::

   python3 scripts/scan_shift.py --netlist TOP.v --top limpkin_svd --chains TOP_CHAINS \
     --macro svd_slice SLICE_CHAINS SLICE.v --work build/scan/limpkin_svd

``--break-chain K`` runs the same check on a copy of the netlist in which the
middle flop of chain ``K`` reads its own ``D`` on ``SI`` again. That run
passes only if chain ``K`` fails and every other chain passes, so it can stand
in a regression as the check's own failure test.

On the final netlists of slice run 13 and top run 9 every chain of both
levels shifts through (`Project checks <checks.html>`__, "What has been
run").

What is covered
~~~~~~~~~~~~~~~

The slice run checks every chain of the slice netlist, with its real scan
muxes, clock gates and clock buffers, from port to port. The top run checks
the top's own four chains in the top netlist and the wiring of bits 0 to 31
through the port buffers to each slice and back, against the lengths and
polarities of the slice's chain file. Together they cover every chain of the
block, as long as the slice netlist that was simulated is the one that the
top's abstract was written from.

The simulation has no delays, so it shows neither shift timing nor hold,
which sign-off's ``shift`` mode judges. It does not capture through the
functional logic, test the clock gates' enables, or check the reset
synchronizer bypass, and the slice model at the top only shifts. The slice's
functional outputs read 0 at the top in that run.
