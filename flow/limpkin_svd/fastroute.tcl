# limpkin_svd global routing layers

set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Reserve channel M2 for the stage flops
# The channel is the middle 10 um of the die. Taking 80% of its M2 sends the
# long bus segments to M4 and M6 and leaves M2 to pin access.
set block [ord::get_db_block]
set die [$block getDieArea]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
set die_width [expr {double([$die xMax]) / [$block getDbUnitsPerMicron]}]
set channel [list 0 [expr {$middle_y - 5}] $die_width [expr {$middle_y + 5}]]
set_global_routing_region_adjustment $channel -layer M2 -adjustment 0.8
