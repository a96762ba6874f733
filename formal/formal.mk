# =============================================================================
# formal.mk : formal proofs, included by the Makefile
# =============================================================================
# formal-lane proves the lane's step invariant (formal/lane_step.sby, task
# prove) by abc pdr: every prediction within a strip is a multiple of the
# step 2^q while no pixel lies within half a step of full scale. Task claim
# (sby -f formal/lane_step.sby claim) shows that without that assumption the
# invariant fails at a saturated reconstruction, which is why the lane keeps
# its correction by the low bits of the prediction (design review P3).
FORMAL_DIR ?= $(BUILD_DIR)/formal

.PHONY: formal-lane

formal-lane:
	@mkdir -p $(FORMAL_DIR)
	sby -f -d $(FORMAL_DIR)/lane_step formal/lane_step.sby prove
