# ------------------------------------------------------------------
# ci.mk                       Continuous integration targets
# ------------------------------------------------------------------

SIGNOFF ?= signoff
CI_CORES ?= 4

.PHONY: ci ci-function ci-early

ci: ci-function ci-flow ci-early check-floorplan-ci check-floorplan-bad

# ------------------------------------------------------------------
# Function: lock, design, bench and mutants at both levels
# ------------------------------------------------------------------
# Each run gets its own folder, because a run empties its folder.
CI_FUNCTION_CHECKS ?= lock,design,bench,mutants

ci-function:
	$(SIGNOFF) run signoff/axis.toml --only $(CI_FUNCTION_CHECKS) -j $(CI_CORES) \
	  --out $(BUILD)/signoff/axis.function
	$(SIGNOFF) run signoff/phase_meter.toml --only $(CI_FUNCTION_CHECKS) -j $(CI_CORES) \
	  --out $(BUILD)/signoff/phase_meter.function

# ------------------------------------------------------------------
# Constraints before routing, on every level
# ------------------------------------------------------------------
# The partition is judged on its global placement from ci-flow, the
# top on its synthesized netlist with the partition as a box.
ci-early: ci-flow synth-phase_meter
	$(SIGNOFF) run signoff/axis.toml --early $(AXIS_RESULTS)/3_3_place_gp.def -j $(CI_CORES)
	$(SIGNOFF) run signoff/phase_meter.toml --early $(BUILD)/phase_meter/synth/phase_meter.v -j $(CI_CORES)
