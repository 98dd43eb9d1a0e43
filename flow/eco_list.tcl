# Each eco_round is one session on the database that the round before it routed: the
# mode's constraints, the named corners, the edits below it, then a detailed route.
#   eco_round MODE CORNERS
#   hold_repair MARGIN_PS
#   buffer_pins CELL LOAD_PINS     (loads of one net)
#   buffer_port CELL PORT          (a buffer at the core edge in line with an output's pin)
#   reroute_nets NETS              (names or glob patterns of nets whose wires are removed as
#                                   well, such as nets that DRT-1231 names)

# fault port buffer
# The port buffer of fault sits 97 um from its west-edge pin, and the timing model lumps that
# wire onto it, so the model's clock-to-output came out 6 to 8 ps early. A buffer at the pin
# leaves the model a 5 fF port load and puts the long wire inside the arc.
eco_round func {slow fast}
buffer_port BUFx4_ASAP7_75t_R fault
# The first route of this round stopped on the SE pin of a detection-output flop, whose scan
# enable net it had ripped up and for which the session's pin access had no access point
# (DRT-1231), so that net is routed again from its guide as well.
reroute_nets {net12301}
