# Each eco_round is one session on the database that the round before it routed: the
# mode's constraints, the named corners, the edits below it, then a detailed route.
#   eco_round MODE CORNERS
#   hold_repair MARGIN_PS
#   buffer_pins CELL LOAD_PINS     (loads of one net)
#   buffer_port CELL PORT          (a buffer at the core edge in line with an output's pin)
#   reroute_nets NETS              (names or glob patterns of nets whose wires are removed as
#                                   well, such as nets that DRT-1231 names)

# hold repair
# Release 1.2 places the fault port buffer of release 1.1 in the tree stage, so the list holds
# the repair that a hold miss at the top level would call for.
eco_round func {slow fast}
hold_repair 20
