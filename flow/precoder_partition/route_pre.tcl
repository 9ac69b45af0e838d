# REPAIR AT GLOBAL ROUTE
# Placement and the tree repair with a setup margin, because global routing reads about 100 ps worse
# than the placement estimate (run p3). The routed result comes back part of the way, so the repair
# here aims at zero and takes the worst fifth of the endpoints only, which bounds its rounds.
set ::env(SETUP_SLACK_MARGIN) 0
set ::env(TNS_END_PERCENT) 20
