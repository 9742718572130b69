Slice congestion: where the engine crowds
=========================================

The slice's global route needs 42 to 50 extra iterations and about an hour to
reach no overflow, and its detailed route needs eight passes. The nets it
detours carry the slice's worst data paths (``runs/slice_14.rst``: two wires
of 664 and 1,103 ps on one path). This record reads the congestion of slice
run 13's global route (``5_1_grt.odb``) with
``scripts/congestion_report.py``, which works from the guides of the signal
nets. The cause is found, and the fix is not yet in.

Layers
------

The router's own report at the end of run 13's global route:

=====  ===========  ======
layer  direction    usage
=====  ===========  ======
M2     horizontal   60.4%
M3     vertical     54.2%
M4     horizontal   47.2%
M5     vertical     27.2%
=====  ===========  ======

The slice's data flows east and west, between the SRAM channels in the west
and the slots, dispatch and result pins in the east, so the horizontal layers
carry the load. M5 has half of its tracks left, but no wire can turn to it
for an east-west run.

Where
-----

Guide length over raw track length on M2 to M5, 10 um bins, north at the
top. The five SRAMs fill the north-west corner (x 1 to 129 um, y 92 to
176 um), where only M5 crosses::

   |     .     .  :.--::.. ....  |
   |             :-=-=+=--:::::: |
   |             -+++=+====---:. |
   |             +++=+++===-::-: |
   |  ..   ..    ***++*++*++----.|
   | .=-   -::   *###*#***+*=--: |
   | .=*   ::-   +%%%%%%###++-:: |
   |  -=   --.   #%%@%*%*#*+=--- |
   |  -=   =*:...%%%%%%#**+++=-- |
   | -##+==%@%#%%@@%%@%#%@#*=+== |
   |.++**++%%@%@%%@@##**##++*++= |
   |.--+++%**%@@@@@@@%%@@@#*+=+=.|
   | --=++*##%%#%@#%*%###**=+*==.|
   |.:--==*####%%@##*###*#*-=-:-.|
   |.:.:.:=+**#%@%##****++=::-:: |
   |.:::::-+*+*#*#***++--+=::::. |
   |.::...:-==+*#*+=+==-:-...... |
   | .:..:...-=+*=++-=-:-:...... |

Two areas are hot: the band under the bank's east half and the engine south
of it (x 60 to 190, y 40 to 92 um), and the strip east of ``factor_ram1``'s
pin edge (x 130 to 190, y 100 to 120 um). The outer rim of the core is light
because the cells fill 60% of the free core area (25,454 um2 in about
42,600 um2) and the placer packs them at its target density, which
timing-driven placement raised to 0.68. Routability-driven placement did not
reach its target either: its routing congestion estimate stayed at 1.32
after six inflation rounds (``3_3_place_gp.log``).

What crowds
-----------

The guides in the hot window x 60 to 190, y 55 to 92 um, by where their nets'
pins are and how far they spread:

=================  ============  ==========  ======  ======
pins               pin span      wire (um)   share   nets
=================  ============  ==========  ======  ======
all inside         20 to 60 um   85,261      36.4%   2,251
some inside        20 to 60 um   50,067      21.4%   2,108
all inside         under 20 um   45,589      19.5%   9,110
some inside        60 um, over   28,631      12.2%   741
all inside         60 um, over   14,947      6.4%    259
some inside        under 20 um   5,910       2.5%    865
none inside        any           3,724       1.6%    141
=================  ============  ==========  ======  ======

Nets passing through make 1.6% of the wire, so the crowding is the local
logic's own wiring: nets of 20 to 60 um among the cells of the window, which
hold the operand selection (``u_sweep_seq.operand_select``), the factor
read registers (``u_entry_ram.read_factor``, ``stage_factor_data``) and the
write selection. 398 nets have guides more than three times their pin span,
most of them 2-pin repair nets of about 40 um at x 108 to 125, y 87 to
100 um, with 520 to 690 um of guides (``net62846``: 657 um for 40 um).

The rotators are not laid out as lanes. Their stage registers' centres and
spreads (um), stage 0 being the input register:

::

   rotator 0: 0:( 24, 36 +-10,17) 1:( 53, 22 +-14, 8) 2:( 70, 13 +-13, 4) 3:( 91, 10 +- 5, 5) 4:(109, 10 +- 4, 5) 5:(131, 11 +- 8, 5) 6:(184, 15 +- 8, 2) 7:(199, 22 +-20, 3) 8:(204, 43 +-21, 3)
   rotator 1: 0:(146, 20 +-32, 8) 1:(177,  9 +-42, 3) 2:(189,  6 +-44, 3) 3:(206,  5 +-42, 2) 4:(226,  5 +-38, 3) 5:(240,  8 +-30, 4) 6:(243, 16 +-30, 4) 7:(241, 31 +-27, 3) 8:(229, 46 +-17, 3)
   rotator 2: 0:(175,160 +-23, 4) 1:( 64, 77 +-30,11) 2:( 55, 65 +-33,15) 3:( 62, 44 +-36, 6) 4:( 82, 30 +-42, 4) 5:(138, 23 +-47, 3) 6:(161, 24 +-34, 4) 7:(173, 31 +-21, 6) 8:(189, 44 +- 9, 3)
   rotator 3: 0:( 44, 44 +-10,14) 1:( 34, 33 +-14,16) 2:( 32, 26 +-19,16) 3:( 35, 19 +-18,14) 4:( 51, 15 +-14,12) 5:( 76, 16 +-19,10) 6:( 92, 20 +-31, 6) 7:(104, 28 +-36, 7) 8:(143, 37 +-26, 6)

The four rotators share the south band, each stage's 88 registers spread
over 30 to 90 um of the die's width, and rotator 2 starts at its input
register in the north-east and runs its first stages 190 um away in the
west. Each stage's wires therefore run east and west across the other
rotators' stages, on the same horizontal layers that the band needs.

A first attempt: rotator lanes
------------------------------

The first fix held each rotator's stage registers in a lane of its own
during global placement, as the channel registers are held: four lanes
41 um wide east of the bank's band (x 115 to 279 um, y 3 to 88 um), stages
0 to 4 down each lane's west half and 5 to 8 back up its east half, so that
both ends faced the slots that every rotator reads and writes, and the stage
wires ran north and south on M3 and M5 (3,112 registers held, variant
``lanes``). The global route was judged after five extra iterations on the
repaired placement (``make -C flow/svd_slice grt CONGESTION_ITERATIONS=5``),
against the same on run 13's placement:

===============================  ================  ===============
                                 run 13 placement  lanes
===============================  ================  ===============
placement's congestion estimate  1.32              1.39
setup after placement repair     +2.6 ps           +2.3 ps
wire after 5 extra iterations    1,421,023 um      1,539,121 um
overflow after 5 iterations      2,868             26,774
===============================  ================  ===============

The lanes made the congestion nine times worse. A lane 41 um wide holds a
rotator's registers, but its adders and the operand and write-back wires of
all four rotators then meet in the 164 um strip east of the band, which the
slots already crowd from the north. The attempt is not kept.

A second attempt: no buffers kept during global placement
---------------------------------------------------------

The placer's own lines show where the density of the engine comes from.
Timing-driven placement runs a buffering repair at 63% overlap and keeps
it (``3_3_place_gp.log``, run 13's placement)::

   [INFO GPL-0101]    Iter: 275, overflow: 0.634, keep resizer changes at: 1, HPWL: 826795045
   [INFO RSZ-0038] Inserted 22731 buffers in 5871 nets.
   [INFO GPL-0107] Timing-driven: repair_design delta area: 2107.855 um^2 (+10.74%)
   [INFO GPL-0110] Timing-driven: new target density: 0.6759788

The buffers are placed on a placement that is still far from spread, and
the placer raises its target density from 0.62 to 0.676 (0.6835 after its
second timing round) to make room for them, so the cells pack tighter in
the middle and leave the rim light. The second attempt let the placer
weigh timing without keeping the repair (``GPL_KEEP_OVERFLOW=0``, variant
``keep0``), so that the target density stayed at 0.62 and the buffers went
in after global placement, on the spread cells:

===============================  ================  ===============
                                 run 13 placement  keep0
===============================  ================  ===============
target density at the end        0.6835            0.62
placement's congestion estimate  1.32              1.28 to 1.30
buffers of the repair            22,731 kept in    30,374 after
                                 placement         placement
setup before timing repair       (6 endpoints)     -2,043.9 ps, 20,576 endpoints
setup after timing repair        +2.6 ps           -215.2 ps, 4,863 endpoints
wire after 5 extra iterations    1,421,023 um      1,374,597 um
overflow after 5 iterations      2,868             4,504
===============================  ================  ===============

The wire fell by 3%, but the buffers placed after global placement were
forced into the rows by the legalizer far from where their nets needed
them: setup after the placement's repair was 218 ps worse, and the
overflow half as large again. Not kept.

A third attempt: buffers kept only on the spread placement
----------------------------------------------------------

Between the two, the repair of the placer's second timing round, at 19%
overlap, was kept and the first, at 63%, only weighed
(``GPL_KEEP_OVERFLOW=0.3``, variant ``keep03``), so that the buffers go in
where the cells have nearly settled::

   [INFO GPL-0101]    Iter: 1367, overflow: 0.193, keep resizer changes at: 0.3, HPWL: 816831004
   [INFO GPL-0107] Timing-driven: repair_design delta area: 2364.898 um^2 (+10.45%)
   [INFO GPL-0110] Timing-driven: new target density: 0.6980976

===============================  ================  ===============
                                 run 13 placement  keep03
===============================  ================  ===============
target density at the end        0.6835            0.698
placement's congestion estimate  1.32              1.30
setup after placement repair     +2.6 ps           met (no endpoint)
wire after 5 extra iterations    1,421,023 um      1,415,939 um
overflow after 5 iterations      2,868             2,713
===============================  ================  ===============

Timing held and the overflow fell by 5%, with 0.4% less wire: within what a
different seed of the same placement gives, and the density at the end is
higher still. Three attempts at the placer (lanes, no kept buffers, late
kept buffers) have not moved the engine's congestion; it follows from the
wire that the engine's selection logic needs on four routing layers
(``What crowds`` above), not from a setting. The detours it leaves are
repaired on the routed database by the slice's ECO stage
(``runs/slice_eco14.rst``). Not kept.

A fourth attempt: a keep-out along factor_ram1's pin edge
---------------------------------------------------------

Slice run 15's global route, repaired, left 453 detoured nets, and most of
them are driven from the strip along ``factor_ram1``'s pin edge (x 130 to
143 um, y 95 to 105 um) into the band under the bank (``runs/slice_15.rst``):
the placer's repair buffers stand where the SRAM's 267 wires leave it. The
shared channels have a soft blockage for that reason, and ``factor_ram1``,
which faces the engine alone, had none. The attempt gave its pin edge a soft
blockage half a channel wide (``PIN_EDGE_KEEPOUT = 11``, x 128.7 to 139.7 um
over the SRAM's height, ``flow/svd_slice/macros.tcl``; variant ``pocket``).
Both placements were routed globally with five extra iterations
(``quick_grt.odb`` of each variant; the script is the congestion script's
route without its pictures). Run 15's placement repeats run 13's to the
figure:

===============================  ================  ===============
                                 run 15 placement  pocket
===============================  ================  ===============
placement's congestion estimate  1.32              1.42
wire after 5 extra iterations    1,421,023 um      1,453,416 um
overflow after 5 iterations      2,868             3,928
  of it on M2 / M4               2,092 / 596       2,763 / 1,005
guide length / half-perimeter    1.250             1.242
nets detoured (over 2 times,     300 (12,484 um)   250 (10,639 um)
more than 20 um over)
===============================  ================  ===============

The strip's cells moved east and south, into the engine, which was already
the hottest place: the detours fell by a sixth, but the wire grew by 2.3%
and the overflow by 37%, on the horizontal layers. Not kept; the setting
stays in the script at 0 (off). Four attempts at the placement have now
not moved the engine's congestion.

What follows
------------

The fix has to cut horizontal wire in the engine: each rotator's stages in
a lane of their own, its input register next to its first stage, and the
operand selection and factor read registers between the bank's channel
mouths and the lanes. It needs a placement of its own, which has not been
run, so there is no after-figure yet. Clock-first routing (slice run 14)
took the clock out of the competition but left the signal detours as they
were: 50 extra iterations, 1,576,080 um of signal wire, and an overflow of 2
on M4 at the end.

A fifth attempt: cell padding
-----------------------------

Slice run 15's repaired netlist did not route, neither in detail nor again
as a whole (``runs/slice_15.rst``), and most of the detailed router's
violations after its second pass were shorts and end-of-line keep-outs on
M2, where the cells' pins are reached. The fifth attempt gave every cell one
site of padding on each side in global and in detailed placement
(``CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1``,
``CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1``, ``PLACE_DENSITY = 0.75``;
variant ``pad``, 8 threads), so that the cells leave room between them for
pin access and for the repair's buffers. Judged like the others after five
extra iterations of the global route:

===============================  ================  ===============
                                 run 15 placement  pad
===============================  ================  ===============
placement's congestion estimate  1.32              1.34
target density at the end        0.676             0.841 (padded)
setup after placement repair     +2.6 ps           +2.3 ps
design area                      27,697 um2        27,695 um2
wire after 5 extra iterations    1,421,023 um      1,461,900 um
overflow after 5 iterations      2,868             4,388
  of it on M2 / M4               2,092 / 596       2,430 / 1,584
===============================  ================  ===============

Padding spread the cells but raised the wire by 2.9% and the overflow by
half, most of it on M4: the engine's nets got longer and still cross the
same band. Whether the gaps ease the detailed router's pin access was not
measured, since that needs the whole route. Not kept.

A sixth attempt: the global router's layer adjustment
-----------------------------------------------------

The five attempts above moved cells. The router's own report shows another
cause: it keeps a quarter of every layer's tracks free (the platform's
layer adjustment of 0.25 on M2 to M5, ``GRT-0053``: 26% to 28% of each
layer's resources derated), which is meant for the detailed router's pin
access. Every standard-cell pin of the slice is reached from M2 through M3;
M4 and M5 carry no cell pins, only vias down to them and the SRAMs' pins in
the channels. With a quarter of M4 kept free, the router took the engine's
east-west wire onto M2, the pin-access layer, and round the congested middle:
2,092 of the 2,868 overflow after five extra iterations was on M2, and most of
the detailed router's violations on slice run 15 were shorts and end-of-line
spacing on M2.

The route was repeated on slice run 15's repaired placement with the
adjustment of M4 and M5 changed and that of M2 and M3 kept, five extra
iterations, setup on the route's parasitics with ideal clocks (a quick route
for comparison, not the flow's clock-first route; 3 threads each, scripts in
the session's build folder):

====================  ===========  ===========  ===========  ===========
adjustment            0.25 all     M4, M5 0.10  M3 0.15,     M4, M5 0
                                                M4, M5 0.10
====================  ===========  ===========  ===========  ===========
overflow              2,868        1,274        1,220        299
  on M2               2,092        975          934          134
  on M4               596          239          246          144
wire (um)             1,421,023    1,384,237    1,385,951    1,348,158
M4 / M5 usage         44.1 / 19.5  41.5 / 16.8  41.3 / 14.4  36.3 / 12.8
setup WNS (ps)        -155.7       -127.0       -122.7       -111.1
setup TNS (ns)        -29.0        -16.1        -14.1        -7.2
failing endpoints     586          515          467          332
====================  ===========  ===========  ===========  ===========

Giving the router the whole of M4 and M5 moved the horizontal wire off M2
(overflow there 2,092 to 134) and shortened it by 5.1%, so the detours
that carry the slice's worst paths mostly go. The route steps now set this
(``flow/svd_slice/grt_layers.tcl``: M2 and M3 at 0.25, M4 and M5 at 0),
while the floorplan keeps the platform's 0.25 on every layer, which global
placement's routability mode reads, so that the placement stays the one
judged here. The floorplan's channel and band table (doc/floorplan.rst)
keeps its 0.25 yardstick.

The flow's own signal route then ran on slice run 15's clock-first database
(``5_0_clock_route.odb``, the clock's trunk and leaf passes as before) with
the new adjustment, 6 threads, against the same route with the platform's
(slice run 15, ``runs/slice_15.rst``), both with the slice's settings
(up to 50 extra iterations) and the clock propagated on the route's
parasitics::

   [INFO GRT-0018] Total wirelength: 1367958 um
   [INFO GRT-0303] Global routing runtime = 00:04:45
   Clock report: clk_core latency 409.5 to 498.1 ps (mean 423.5) at 19344 pins
   worst slack max -99.51
   worst slack min -60.57
   tns max -11440.47

=======================  ==================  ==================
signal route             run 15 (0.25 all)   M4, M5 whole
=======================  ==================  ==================
extra iterations         50                  12
overflow at the end      4                   0
signal route's runtime   about 62 min        4 min 45 s
wire                     1,574,766 um        1,367,958 um
setup WNS at SS          -1,643.4 ps         -99.5 ps
setup TNS at SS          -837.4 ns           -11.4 ns
hold WNS at SS           -60.6 ps            -60.6 ps
clk_core latency         409.5 to 498.1 ps   409.5 to 498.1 ps
=======================  ==================  ==================

The detours that carried the slice's worst paths were the global router's
answer to a shortage that it made itself by keeping a quarter of M4 and M5
free: with those layers whole, the router finds room in 12 iterations, the
wire is 13% shorter, and setup on the route's parasitics is within 100 ps,
which leaves the slice's ECO a repair of tens of paths rather than
thousands. Hold is the clock's, as before, and is the ECO's. The detailed
route of this kind of global route is that of slice run 16, the closure run.
