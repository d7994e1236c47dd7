# -----------------------------------------------------------------------------
# eco_flow.mk: clip flag ECO stages on the routed top
# -----------------------------------------------------------------------------
# Read after flow.mk (make -f flow.mk -f eco_flow.mk LEVEL=hop_estimator),
# whose settings, views and stages of the 1.1 top it uses unchanged. The
# ECO'd top gets a build folder of its own, and the 1.1 top's routed
# database is its start.
ECO_BUILD   ?= build/hop_estimator_clipped
ECO_REPORTS  = $(ECO_BUILD)/reports
ECO_START    = $(BUILD_DIR)/6_final.odb
ECO_ENV      = RESULTS_DIR=$(ECO_BUILD) REPORTS_DIR=$(ECO_REPORTS)

.PHONY: eco-layout eco-views

eco-layout: $(ECO_BUILD)/6_final.gds
eco-views:  $(ECO_BUILD)/views/$(LEVEL).lef $(foreach corner,slow fast typ,$(ECO_BUILD)/views/$(LEVEL)_$(corner).lib) \
            $(foreach corner,slow fast typ,$(ECO_BUILD)/views/$(LEVEL)_test_$(corner).lib)

define eco_stage
	@mkdir -p $(ECO_BUILD)/logs $(ECO_REPORTS)
	@echo "[$(LEVEL) eco] $(1)"
	@start=$$(date +%s); \
	  $(2) > $(ECO_BUILD)/logs/$(1).log 2>&1; status=$$?; \
	  echo "$$(( $$(date +%s) - start ))" > $(ECO_BUILD)/logs/$(1).seconds; \
	  if [ $$status -ne 0 ]; then tail -30 $(ECO_BUILD)/logs/$(1).log; echo "[$(LEVEL) eco] $(1) failed"; exit 1; fi
endef

define eco_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) && echo '$(strip $(2))'; } > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi
endef

# -----------------------------------------------------------------------------
# ECO, final database and GDS
# -----------------------------------------------------------------------------
$(ECO_BUILD)/stamps/eco: FORCE $(ECO_START)
	$(call eco_stamp,$(ECO_START) flow/eco_clipped.tcl $(FLOW_COMMON),$(ROUTE_SETTINGS))

$(ECO_BUILD)/6_eco.odb: $(ECO_BUILD)/stamps/eco
	$(call eco_stage,eco_clipped,$(ECO_ENV) ECO_START=$(ECO_START) THREADS=$(ROUTE_THREADS) \
	  $(ROUTE_OPENROAD) flow/eco_clipped.tcl)

$(ECO_BUILD)/stamps/final: FORCE $(ECO_BUILD)/6_eco.odb
	$(call eco_stamp,$(ECO_BUILD)/6_eco.odb flow/final.tcl $(FLOW_COMMON),$(ROUTE_SETTINGS))

$(ECO_BUILD)/6_final.odb: $(ECO_BUILD)/stamps/final
	$(call eco_stage,final,$(ECO_ENV) THREADS=$(ROUTE_THREADS) $(ROUTE_OPENROAD) flow/final.tcl)

$(ECO_BUILD)/stamps/gds: FORCE $(ECO_BUILD)/6_final.odb
	$(call eco_stamp,$(ECO_BUILD)/6_final.def flow/gds.py $(GDS_LEFS) $(GDS_CELLS),$(STAGE_SETTINGS) $(GDS_ALLOW_EMPTY))

$(ECO_BUILD)/6_final.gds: $(ECO_BUILD)/stamps/gds
	$(call eco_stage,gds,klayout -zz -r flow/gds.py -rd design=$(LEVEL) -rd platform=$(PLATFORM_DIR) \
	  -rd def_file=$(ECO_BUILD)/6_final.def -rd lefs="$(GDS_LEFS)" -rd cells="$(GDS_CELLS)" \
	  -rd allow_empty='$(GDS_ALLOW_EMPTY)' -rd out_file=$@)

$(ECO_BUILD)/6_final.png: $(ECO_BUILD)/6_final.gds flow/picture.py
	$(call eco_stage,picture,klayout -zz -r flow/picture.py -rd gds_file=$< -rd platform=$(PLATFORM_DIR) \
	  -rd out_file=$@)

# -----------------------------------------------------------------------------
# Views for the hand-off and the chip-level trial
# -----------------------------------------------------------------------------
# As for the 1.1 top: one session a corner, obstructions over the whole
# outline with the TopMetal2 straps kept clear.
$(ECO_BUILD)/stamps/abstract: FORCE $(ECO_BUILD)/6_final.odb
	$(call eco_stamp,$(ECO_BUILD)/6_final.odb $(ECO_BUILD)/6_final.spef $(ECO_BUILD)/6_final.def flow/abstract.tcl \
	  flow/lef_antenna.py flow/lef_outline.py $(FLOW_COMMON) $(MACRO_TYP_LIBS) $(TEST_SDC) $(TEST_BLOCK_LIBS),$(STAGE_SETTINGS))

$(ECO_BUILD)/views/$(LEVEL).lef: $(ECO_BUILD)/stamps/abstract
	$(call eco_stage,abstract_lef,$(ECO_ENV) CORNER=slow VIEW=lef $(OPENROAD) flow/abstract.tcl)
	$(call eco_stage,abstract_antenna,python3 flow/lef_antenna.py --lef $@ --def $(ECO_BUILD)/6_final.def \
	  --cell-lefs $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(MACRO_LEFS) --report $(ECO_REPORTS)/abstract_antenna.rpt)
	$(call eco_stage,abstract_outline,python3 flow/lef_outline.py --lef $@ \
	  --clear-layer TopMetal2 --spacing 2 --report $(ECO_REPORTS)/abstract_outline.rpt)

$(ECO_BUILD)/views/$(LEVEL)_%.lib: $(ECO_BUILD)/stamps/abstract
	$(call eco_stage,abstract_$*,$(ECO_ENV) CORNER=$* VIEW=lib $(OPENROAD) flow/abstract.tcl)

$(ECO_BUILD)/views/$(LEVEL)_test_%.lib: $(ECO_BUILD)/stamps/abstract
	$(call eco_stage,abstract_test_$*,$(ECO_ENV) CORNER=$* VIEW=lib TEST_VIEW=1 SDC=$(TEST_SDC) \
	  MACRO_SLOW_LIBS="$(call test_libs,slow_1p08V_125C,slow)" MACRO_FAST_LIBS="$(call test_libs,fast_1p32V_m55C,fast)" \
	  MACRO_TYP_LIBS="$(call test_libs,typ_1p20V_25C,typ)" $(OPENROAD) flow/abstract.tcl)

# -----------------------------------------------------------------------------
# Pictures of the ECO's regions, the added cells marked
# -----------------------------------------------------------------------------
.PHONY: eco-pictures

eco-pictures: $(ECO_BUILD)/6_final.gds flow/eco_pictures.py
	$(call eco_stage,pictures,klayout -zz -r flow/eco_pictures.py -rd gds_file=$(ECO_BUILD)/6_final.gds \
	  -rd def_file=$(ECO_BUILD)/6_final.def -rd cells_file=$(ECO_REPORTS)/eco_clipped_cells.rpt \
	  -rd lef_file=$(PLATFORM_DIR)/lef/sg13g2_stdcell.lef -rd platform=$(PLATFORM_DIR) -rd out_prefix=$(ECO_BUILD)/eco)
