# Each eco_round is one session on the database that the round before it routed: the
# mode's constraints, the named corners, the edits below it, then a detailed route.
#   eco_round MODE CORNERS
#   hold_repair MARGIN_PS [SETUP_MARGIN_PS]
#   buffer_pins CELL LOAD_PINS     (loads of one net)
#   buffer_port CELL PORT          (a buffer at the core edge in line with an output's pin)
#   reroute_nets NETS              (names or glob patterns of nets whose wires are removed as
#                                   well, such as nets that DRT-1231 names)

# hold on extraction
# The tree stage and global routing repair hold by class against their estimates. What the
# routed database's own extraction still shows below the +5 ps target is repaired here,
# with 2 ps more for the wires of the nets that the round routes again. The repair keeps the
# 16 ps setup margin of the tree stage.
eco_round func {slow fast}
hold_repair 7 16
