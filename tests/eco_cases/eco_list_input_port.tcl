# buffer_port on an input
# The round must stop at the buffer_port step. The reroute_nets line names no net, so that the
# round still stops ahead of the route if that check ever lets the input through.
eco_round func {slow fast}
buffer_port BUFx4_ASAP7_75t_R scan_en
reroute_nets {eco_check_no_such_net}
