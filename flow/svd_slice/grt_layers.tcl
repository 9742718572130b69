# Slice global routing layers
#
# Give the router all of M4 and M5
# The floorplan keeps the platform adjustment, a quarter of every layer kept
# free, which routability-driven global placement also reads. The route steps
# keep a quarter of M2 and M3 free for pin access, because every cell pin is
# reached from M2 through M3, and give M4 and M5 whole. With M4 and M5 also
# derated, the router pushed the east-west wire down onto M2 and round the
# congested engine. Giving them whole took the overflow after five extra
# iterations from 2,868 to 299 and the setup TNS from -29.0 to -7.2 ns
# (runs/slice_congestion.rst).
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M5 0.0
