# svd_slice global routing layers, for the route steps
#
# The floorplan keeps the platform's adjustment (a quarter of every layer's
# tracks kept free), which global placement's routability mode also reads.
# The route steps (clock passes, signal route, ECO route) then set their own:
# a quarter of M2 and M3 stays free for the detailed router's pin access,
# since every standard-cell pin is reached from M2 through M3, while M4 and
# M5, which carry no cell pins, are given whole. With a quarter kept free on
# them too, the router pushed the engine's east-west wire down onto M2 and
# round the congested middle. On slice run 15's placement, after five extra
# iterations (runs/slice_congestion.rst, sixth attempt), the whole of M4 and
# M5 took the overflow from 2,868 to 299 (M2 from 2,092 to 134), the wire
# from 1,421,023 to 1,348,158 um, and the setup TNS on the route's
# parasitics from -29.0 to -7.2 ns.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M5 0.0
