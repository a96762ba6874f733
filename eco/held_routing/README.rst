..
   ============================================================================
   README.rst : held routing of the ECO's changed nets, kept for reference
   ============================================================================

================
ECO held routing
================

``route_nets.py`` routed the nets that the ECO's repairs changed, with every
other net held as special wiring in a scratch database, and spliced their
wiring back into the edited database. The ECO stage took it in one round
(``eco_held_rounds``) and routed the whole block again where the round was
not clean. On every database it met it left router shorts on M2 between
changed and held nets (runs rel14, rel15, rel15b, n1 and rel16), so the
stage no longer calls it, and nothing here is included by the Makefile,
run by CI or needed by the current layout.

The script ran last at commit af1d564, from ``scripts/route_nets.py``, called
by ``flow/lib/eco.tcl`` with ``eco_held_rounds`` set to 1 in
``flow/strahan_fsc/eco.tcl``.
