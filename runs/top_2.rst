Fabric bus pushed to M6 (rejected)
==================================

Run top_1 left M4 in the horizontal channel at 103% of its kept tracks while
M6 over the channel stayed under half full. This run took 45% of M4's tracks
away from the global router inside the channel (a region adjustment in
``fastroute.tcl``, beside the 80% already taken from M2), so that part of the
bus would move up to M6. Everything else was as in top_1, and the run was
``make top-detail-place THREADS=8`` followed by ``make top-report``.

The router needed all 50 of its extra iterations to clear the overflow::

   [INFO GRT-0101] Running extra iterations to remove overflow.
   [INFO GRT-0018] Total wirelength: 650478 um
   Slack routed clk_fab  setup   -135.6 ps  u_fab_pipe.west_data[297]$_DFFE_PP_/D

=====================================  =========  =========
figure                                 top_1      top_2
=====================================  =========  =========
M2 use at the west cut                 94%        103%
M4 use at the west cut                 103%       80%
M6 use at the west cut                 49%        54%
M4 use at the east cut                 89%        75%
global-route wire length               550.6 mm   650.5 mm
clk_core setup slack, routed, SS       +253.7 ps  +253.8 ps
clk_fab setup slack, routed, SS        +178.9 ps  -135.6 ps
global-route overflow                  0          0
=====================================  =========  =========

M6 took only 13 more nets. The router met the smaller M4 capacity mostly by
detours, which added 100 mm of wire and made the fabric's first segment miss
by 136 ps. The setting was taken out again, and the design is back at top_1.

The channel still misses the 70% target on M2 and M4. About 40 of the nets at
the west cut are not the bus (AXI4-Lite on its way to ``regs``, scan and
reset nets), so the next attempts are to keep those nets over the slices on
M6 and M7, and to widen the channel from 10.5 um to the 12 um that the
floorplan allows. Neither has been run yet.
