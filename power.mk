# -----------------------------------------------------------------------------
# power.mk: workload power breakdown of one level and stage
# -----------------------------------------------------------------------------
POWER_BUILD   ?= build
POWER_THREADS ?= 4
POWER_LEVELS   = correlator hop_estimator
POWER_STAGES   = place cts final

.PHONY: power-report

# Reads a finished build and builds nothing, so that a missing database
# fails instead of starting the flow.
power-report:
	@test -n "$(filter $(POWER_LEVELS),$(LEVEL))" || { echo "power-report: LEVEL is one of $(POWER_LEVELS)"; exit 1; }
	@test -n "$(filter $(POWER_STAGES),$(STAGE))" || { echo "power-report: STAGE is one of $(POWER_STAGES)"; exit 1; }
	$(PYTHON) scripts/power_breakdown.py --level $(LEVEL) --stage $(STAGE) --build $(POWER_BUILD) \
	  --out build/power/$(LEVEL)_$(STAGE) --threads $(POWER_THREADS)
