# REPAIR AT GLOBAL ROUTE
# Placement and the tree repair with a setup margin, because global routing reads about 100 ps worse
# than the placement estimate (run p3). The routed result comes back part of the way, so the repair
# here takes the worst fifth of the endpoints only, which bounds its rounds. Repair to zero here left
# 2 endpoints 13 ps short after detailed routing (run s5), so it keeps 15 ps.
set ::env(SETUP_SLACK_MARGIN) 15
set ::env(TNS_END_PERCENT) 20

# LAYER ADJUSTMENT
# The first detailed routing (run s3) left 29,677 violations after its first pass, most of them
# end-of-line keep-outs, shorts and spacing on M2 and M3, while M5 and M6 carried 10% of their
# resources. Global routing now leaves more of M2 and M3 to pin access and moves wires up.
set_global_routing_layer_adjustment M2 0.55
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5-M6 0.15
