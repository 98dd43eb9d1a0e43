# Each eco_round is one session on the database that the round before it routed: the
# mode's constraints, the named corners, the edits below it, then a detailed route.
#   eco_round MODE CORNERS
#   hold_repair MARGIN_PS
#   buffer_pins CELL LOAD_PINS     (loads of one net)
#   reroute_nets NETS              (names or glob patterns of nets whose wires are removed as
#                                   well, such as nets that DRT-1231 names)

set hold_margin_ps 1

eco_round func {fast}
# scan_in[4] misses hold at SS by 20 ps at this SI pin, and this round loads only FF.
buffer_pins HB2xp67_ASAP7_75t_R {u_spectrum_output/g_entry[0].entry_data[43]$_DFF_P_/SI}
hold_repair $hold_margin_ps
# Routed incrementally, this block counts about 700,000 violations in the first iteration
# against the unchanged wiring, so every wire is removed and the block is routed again from
# its guides.
reroute_nets {*}
