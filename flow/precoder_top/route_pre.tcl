# LAYER ADJUSTMENT
# t4's first detailed routing pass left 12,003 violations, most of them end-of-line keep-outs, shorts and
# rechecks on M2 in the spine, where the top's cells sit between the partition rows. The partition met the
# same on M2 and M3 and lost a quarter of them to these adjustments (runs s3 and s5), which leave more of
# the lower layers to pin access and move wires up.
set_global_routing_layer_adjustment M2 0.55
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5-M7 0.15
