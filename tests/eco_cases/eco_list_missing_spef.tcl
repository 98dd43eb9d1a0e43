# round with no parasitics
# Used with an ECO_FROM or ECO_SPEF whose SPEF file is absent. The round has no edit, and its
# reroute_nets line names no net, so it stops ahead of the route even if the SPEF check is passed.
eco_round func {slow fast}
reroute_nets {eco_check_no_such_net}
