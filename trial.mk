# -----------------------------------------------------------------------------
# trial.mk: the block's abstract joined and routed in a trial chip
# -----------------------------------------------------------------------------
TRIAL_LEF       ?= $(TOP_BUILD)/views/hop_estimator.lef
TRIAL_MACRO     ?= hop_estimator
TRIAL_DIR       ?= build/chip_trial
TRIAL_THREADS   ?= 3
TRIAL_BREAK_NET ?=

.PHONY: chip-trial

# The report is removed first and must end in a PASS line, so that a run
# cut short is never read as a pass.
chip-trial:
	@test -f $(TRIAL_LEF) || { echo "chip-trial: no abstract at $(TRIAL_LEF)"; exit 1; }
	@mkdir -p $(TRIAL_DIR)
	rm -f $(addprefix $(TRIAL_DIR)/,report.txt chip_trial.odb route_drc.rpt supply_joins.rpt opens.rpt VDD_grid.rpt VSS_grid.rpt)
	$(PYTHON) scripts/chip_trial_netlist.py --lef $(TRIAL_LEF) --macro $(TRIAL_MACRO) --out $(TRIAL_DIR)/chip_trial.v
	TRIAL_LEF=$(TRIAL_LEF) TRIAL_MACRO=$(TRIAL_MACRO) TRIAL_DIR=$(TRIAL_DIR) TRIAL_THREADS=$(TRIAL_THREADS) \
	TRIAL_BREAK_NET='$(TRIAL_BREAK_NET)' openroad -no_init -no_splash -exit scripts/chip_trial.tcl \
	  > $(TRIAL_DIR)/chip_trial.log 2>&1; status=$$?; \
	if [ -f $(TRIAL_DIR)/report.txt ]; then cat $(TRIAL_DIR)/report.txt; else tail -20 $(TRIAL_DIR)/chip_trial.log; fi; \
	tail -n 1 $(TRIAL_DIR)/report.txt 2>/dev/null | grep -q '^result  *PASS$$' && [ $$status -eq 0 ] || \
	  { echo "chip-trial: FAIL, see $(TRIAL_DIR)/report.txt and chip_trial.log"; exit 1; }
