# -----------------------------------------------------------------------------
# handoff.mk: hand-off views and flat reports of both levels
# -----------------------------------------------------------------------------
HANDOFF_DIR     := build/handoff
HANDOFF_WORK    := build/handoff_work
HANDOFF_THREADS ?= 6

# The top's build folder and sign-off run
HANDOFF_TOP_BUILD   ?= build/hop_estimator
HANDOFF_TOP_SIGNOFF ?= hop_estimator
HANDOFF_TOP          = --top-build $(HANDOFF_TOP_BUILD) --top-signoff $(HANDOFF_TOP_SIGNOFF)

.PHONY: handoff-sdc-check

# Reads a finished build and builds nothing, so a missing view fails
# instead of starting the flow.
handoff:
	$(PYTHON) scripts/handoff.py --out $(HANDOFF_DIR) --work $(HANDOFF_WORK) --threads $(HANDOFF_THREADS) $(HANDOFF_TOP)

# The SDC check of make handoff alone, on the hand-off as it stands
handoff-sdc-check:
	$(PYTHON) scripts/handoff.py --out $(HANDOFF_DIR) --work $(HANDOFF_WORK) --threads $(HANDOFF_THREADS) \
	  $(HANDOFF_TOP) --sdc-check-only
