# =============================================================================
# lane_step.sby : step invariant of the lane's prediction (design review P3)
# =============================================================================
# sby -f formal/lane_step.sby prove    proved by abc pdr, must PASS
# sby -f formal/lane_step.sby claim    P3's claim without the assumption:
#                                      FAIL, a saturated reconstruction
# Run from the project root (make formal-lane, 8 to 10 minutes). The proof
# reads the real rtl/fsc_lane.sv and rtl/fsc_clock_gate.sv, the kit gate's
# behaviour from kit_icg_model.sv, and lane_step_clock.v, which makes the
# solver's clock toggle at every step.

[tasks]
prove
claim

[options]
multiclock on
prove: mode prove
claim: mode bmc
claim: depth 40

[engines]
prove: abc pdr
claim: smtbmc z3

[script]
prove: read_slang --top lane_step_top -G NO_SATURATION=1 fsc_pkg.sv fsc_clock_gate.sv fsc_lane.sv kit_icg_model.sv lane_step_props.sv
claim: read_slang --top lane_step_top -G NO_SATURATION=0 fsc_pkg.sv fsc_clock_gate.sv fsc_lane.sv kit_icg_model.sv lane_step_props.sv
read_verilog -formal lane_step_clock.v
prep -top lane_step_clock

[files]
rtl/fsc_pkg.sv
rtl/fsc_clock_gate.sv
rtl/fsc_lane.sv
formal/kit_icg_model.sv
formal/lane_step_props.sv
formal/lane_step_clock.v
