# =============================================================================
# eco.tcl : the ECO stage's settings for strahan_fsc
# =============================================================================
#
# Sourced by flow/lib/eco.tcl and flow/lib/eco_vt.tcl after route.tcl, in a
# file of its own so that a change here redoes the ECO stage only.

# Electrical repair keeps 10% from the limits: in run rel13b a margin of 5%
# left seven pins 1 ps over the slew limit after the block was routed again.
set ::eco_slew_margin_pct 10
set ::eco_cap_margin_pct  10
# Hold is repaired to the sign-off aim of 10 ps, which the route stage's
# margins are sized to leave untouched.
set ::eco_hold_margin_ps  10.0
# Held routing rounds: the second clears the held nets at the first round's
# markers and routes them with the changed nets (scripts/route_nets.py).
set ::eco_held_rounds 2
# Leakage recovery after the last pass (scripts/eco_vt_recover.tcl): a
# cell is tried with 60 ps of setup slack at SS and an output slew under
# 200 ps, and no path may fall below 32 ps, which the goal of +20 ps at
# sign-off leaves room for on the same extraction.
set ::eco_vt_threshold_ps 60.0
set ::eco_vt_floor_ps     32.0
set ::eco_vt_slew_ps      200.0
