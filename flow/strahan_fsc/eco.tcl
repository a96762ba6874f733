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
# Passes after a whole-block routing keep 20%: the resizer judges slew at
# the slow corner, where the loads' pin capacitance is lowest, and on run
# rel14 the nets over the limit after that routing read their worst slew at
# FF (a 96-load net: 49 to 67 fF of pins at SS, 59 to 80 fF at FF).
set ::eco_slew_margin_late_pct 20
# Hold is repaired to the sign-off aim of 10 ps, which the route stage's
# margins are sized to leave untouched.
set ::eco_hold_margin_ps  10.0
# Setup is repaired to 30 ps and hold repair keeps 20 ps of it, the goal at
# sign-off. This extraction read the same worst setup as sign-off's on
# trial eg1, and rel17's route stage left +21.5 ps on the allocator's read
# select (a 98-load buffer), too close to the goal.
set ::eco_setup_margin_ps      30.0
set ::eco_hold_setup_margin_ps 20.0
# Repairs by threshold-voltage swap, ahead of the resizer's in each pass and
# again after the last pass, on its extraction: no pin over 310 ps of slew (3% under the specification's
# 320 ps limit, for the difference between this extraction and sign-off's),
# and hold to the same 10 ps target through cells whose slew is under
# 250 ps, with setup kept at the floor below.
set ::eco_vt_slew_limit_ps 310.0
set ::eco_vt_hold_slew_ps  250.0
# Leakage recovery after the repairs (scripts/eco_vt_recover.tcl): a
# cell is tried with 50 ps of setup slack at SS and an output slew under
# 200 ps, and no path may fall below 27 ps. On trial eg1 this extraction
# and sign-off's read the same worst setup (32.5 ps at a floor of 32 ps),
# and the cells' power came to 13.21 mW against the goal of 13.2 mW, so the
# floor keeps 7 ps over the goal of +20 ps.
set ::eco_vt_threshold_ps 50.0
set ::eco_vt_floor_ps     27.0
set ::eco_vt_slew_ps      200.0
# Clock tree leaves from SLVT to LVT in the first pass (the cells' power
# goal; scripts/eco_vt_recover.tcl gives the figures of trial x6)
set ::eco_clock_leaves_lvt 1
