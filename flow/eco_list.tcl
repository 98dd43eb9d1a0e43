# Each eco_round is one session on the database that the round before it routed: the
# mode's constraints, the named corners, the edits below it, then a detailed route.
#   eco_round MODE CORNERS
#   hold_repair MARGIN_PS [SETUP_MARGIN_PS]
#   buffer_pins CELL LOAD_PINS [X Y]  (loads of one net, and the buffer's place in um)
#   buffer_port CELL PORT          (a buffer at the core edge in line with an output's pin)
#   reroute_nets NETS              (names or glob patterns of nets whose wires are removed as
#                                   well, such as nets that DRT-1231 names)

# slew
# Hold cell hold9812 (HB4xp67) drives 57 um to _2346_/A, 345 ps at SS against the 320 ps
# limit. A buffer halfway shares the wire.

# hold on extraction
# The tree stage and global routing repair hold by class against their estimates. What the
# routed database's own extraction still shows below the +5 ps target is repaired here,
# with 2 ps more for the wires of the nets that the round routes again. The repair keeps the
# 16 ps setup margin of the tree stage.
eco_round func {slow fast}
buffer_pins BUFx2_ASAP7_75t_R {_2346_/A} {90.4 47.5}
hold_repair 7 16

# A second round repairs hold on the first round's own extraction. With nothing to repair
# it changes no net and keeps the wiring.
eco_round func {slow fast}
hold_repair 7 16
