# -----------------------------------------------------------------------------
# handoff.mk: hand-off views and flat reports of both levels
# -----------------------------------------------------------------------------
HANDOFF_DIR     := build/handoff
HANDOFF_WORK    := build/handoff_work
HANDOFF_THREADS ?= 6

.PHONY: handoff-sdc-check

# Reads a finished build and builds nothing, so a missing view fails
# instead of starting the flow.
handoff:
	$(PYTHON) scripts/handoff.py --out $(HANDOFF_DIR) --work $(HANDOFF_WORK) --threads $(HANDOFF_THREADS)

# The SDC check of make handoff alone, on the hand-off as it stands
handoff-sdc-check:
	$(PYTHON) scripts/handoff.py --out $(HANDOFF_DIR) --work $(HANDOFF_WORK) --threads $(HANDOFF_THREADS) --sdc-check-only
