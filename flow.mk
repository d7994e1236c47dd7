# -----------------------------------------------------------------------------
# flow.mk: synthesis to GDS for one level
# -----------------------------------------------------------------------------
SHELL := /bin/bash

export PDK_ROOT  ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

LEVEL           ?= correlator
BUILD_DIR       ?= build/$(LEVEL)
DESIGN_JSON     ?= $(if $(filter hop_estimator,$(LEVEL)),design.json,designs/$(LEVEL).json)
SDC             ?= constraints/$(LEVEL)_func.sdc
THREADS         ?= 4
ROUTE_THREADS   ?= 8
CLOCK_PERIOD_PS ?= 8700

PARTITION       := correlator
PARTITION_DIR   ?= build/$(PARTITION)
PARTITION_JSON  ?= designs/$(PARTITION).json

PLATFORM_DIR    := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR        := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
STDCELL_SLOW_LIB = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# -----------------------------------------------------------------------------
# Level contents
# -----------------------------------------------------------------------------
PARTITION_SRAMS := RM_IHPSG13_1P_512x32_c2_bm_bist
TOP_SRAMS       := RM_IHPSG13_1P_512x16_c2_bm_bist

ifeq ($(LEVEL),$(PARTITION))
SRAMS           := $(PARTITION_SRAMS)
SYNTH_SRAMS     := $(PARTITION_SRAMS)
BLACKBOXES      :=
BLOCK_VIEWS     :=
else
SRAMS           := $(TOP_SRAMS)
# The partition's RTL is read for its ports, and its SRAM wrapper with it.
SYNTH_SRAMS     := $(TOP_SRAMS) $(PARTITION_SRAMS)
BLACKBOXES      := $(PARTITION)
BLOCK_VIEWS     := $(PARTITION_DIR)/views/$(PARTITION).lef $(foreach corner,slow fast typ,$(PARTITION_DIR)/views/$(PARTITION)_$(corner).lib)
endif

SRAM_SLOW_LIBS  = $(SYNTH_SRAMS:%=$(SRAM_DIR)/lib/%_slow_1p08V_125C.lib)
MACRO_LEFS      = $(SRAMS:%=$(SRAM_DIR)/lef/%.lef) $(filter %.lef,$(BLOCK_VIEWS))
MACRO_SLOW_LIBS = $(SRAMS:%=$(SRAM_DIR)/lib/%_slow_1p08V_125C.lib) $(filter %_slow.lib,$(BLOCK_VIEWS))
MACRO_FAST_LIBS = $(SRAMS:%=$(SRAM_DIR)/lib/%_fast_1p32V_m55C.lib) $(filter %_fast.lib,$(BLOCK_VIEWS))
MACRO_TYP_LIBS  = $(SRAMS:%=$(SRAM_DIR)/lib/%_typ_1p20V_25C.lib) $(filter %_typ.lib,$(BLOCK_VIEWS))

JSON_KEY         = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))[sys.argv[2]] or []))' $(DESIGN_JSON) $(1))
RTL_FILES        = $(call JSON_KEY,files)
RTL_INCLUDES     = $(call JSON_KEY,inc)

TOOL_VERSIONS   := $(shell yosys -V 2>/dev/null; openroad -version 2>/dev/null)

export DESIGN          = $(LEVEL)
export RESULTS_DIR     = $(BUILD_DIR)
export REPORTS_DIR     = $(BUILD_DIR)/reports
export LEVEL_SETTINGS ?= flow/$(LEVEL).tcl
export THREADS
export SDC
export MACRO_LEFS
export MACRO_SLOW_LIBS
export MACRO_FAST_LIBS
export MACRO_TYP_LIBS
export TMPDIR          = /tmp

OPENROAD = openroad -no_init -no_splash -exit -threads $(THREADS)

.PHONY: synth floorplan pdn place cts route eco final gds picture abstract partition_views \
  check_floorplan clean_level FORCE
.DELETE_ON_ERROR:

# Stages run one at a time, each with its own thread count.
.NOTPARALLEL:

synth:           $(BUILD_DIR)/1_synth.v
floorplan:       $(BUILD_DIR)/2_floorplan.odb
pdn:             $(BUILD_DIR)/3_pdn.odb
place:           $(BUILD_DIR)/4_place.odb $(REPORTS_DIR)/place_timing.rpt
cts:             $(BUILD_DIR)/5_cts.odb
route:           $(BUILD_DIR)/6_route.odb
eco:             $(BUILD_DIR)/6_eco.odb
final:           $(BUILD_DIR)/6_final.odb
gds:             $(BUILD_DIR)/6_final.gds
picture:         $(BUILD_DIR)/6_final.png
abstract:        $(BUILD_DIR)/views/$(LEVEL).lef $(foreach corner,slow fast typ,$(BUILD_DIR)/views/$(LEVEL)_$(corner).lib) \
                 $(foreach corner,slow fast typ,$(BUILD_DIR)/views/$(LEVEL)_test_$(corner).lib) \
                 $(BUILD_DIR)/clock_latency_budget.txt

# -----------------------------------------------------------------------------
# Content stamps
# -----------------------------------------------------------------------------
# A stage reruns when the hash of its inputs and settings changes, whatever
# the files' dates. The stamp is rewritten only when its content differs.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) && echo '$(strip $(2))'; } > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi
endef

# Runs one stage with its log and wall time under logs/.
define run_stage
	@mkdir -p $(BUILD_DIR)/logs $(REPORTS_DIR)
	@echo "[$(LEVEL)] $(1)"
	@start=$$(date +%s); \
	  $(2) > $(BUILD_DIR)/logs/$(1).log 2>&1; status=$$?; \
	  echo "$$(( $$(date +%s) - start ))" > $(BUILD_DIR)/logs/$(1).seconds; \
	  if [ $$status -ne 0 ]; then tail -30 $(BUILD_DIR)/logs/$(1).log; echo "[$(LEVEL)] $(1) failed"; exit 1; fi
endef

STAGE_SETTINGS = $(LEVEL) $(THREADS) $(SDC) $(TOOL_VERSIONS)

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
$(BUILD_DIR)/stamps/synth: FORCE
	@test -n "$(RTL_FILES)" || { echo "no RTL files in $(DESIGN_JSON)"; exit 1; }
	$(call stamp,$(DESIGN_JSON) $(RTL_FILES) flow/synth.tcl $(STDCELL_SLOW_LIB) $(SRAM_SLOW_LIBS),\
	  $(STAGE_SETTINGS) $(CLOCK_PERIOD_PS) $(BLACKBOXES))

$(BUILD_DIR)/1_synth.v: $(BUILD_DIR)/stamps/synth
	$(call run_stage,synth,\
	  RTL_FILES="$(RTL_FILES)" RTL_INCLUDES="$(RTL_INCLUDES)" BLACKBOXES="$(BLACKBOXES)" \
	  STDCELL_SLOW_LIB=$(STDCELL_SLOW_LIB) MACRO_SLOW_LIBS="$(SRAM_SLOW_LIBS)" CLOCK_PERIOD_PS=$(CLOCK_PERIOD_PS) \
	  DONT_USE_CELLS="sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2" \
	  ABC_DRIVER_CELL=sg13g2_buf_4 ABC_LOAD_FF=6 \
	  yosys -l $(BUILD_DIR)/logs/synth.yosys.log -q -c flow/synth.tcl)

# -----------------------------------------------------------------------------
# Floorplan, power grid and placement
# -----------------------------------------------------------------------------
FLOW_COMMON = flow/load.tcl $(LEVEL_SETTINGS) $(SDC) $(MACRO_LEFS) $(MACRO_SLOW_LIBS) $(MACRO_FAST_LIBS)

$(BUILD_DIR)/stamps/floorplan: FORCE $(BUILD_DIR)/1_synth.v $(if $(BLOCK_VIEWS),partition_views)
	$(call stamp,$(BUILD_DIR)/1_synth.v flow/floorplan.tcl flow/$(LEVEL)_floorplan.tcl $(FLOW_COMMON),$(STAGE_SETTINGS))

$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/stamps/floorplan
	$(call run_stage,floorplan,$(OPENROAD) flow/floorplan.tcl)

$(BUILD_DIR)/stamps/pdn: FORCE $(BUILD_DIR)/2_floorplan.odb
	$(call stamp,$(BUILD_DIR)/2_floorplan.odb flow/pdn.tcl flow/$(LEVEL)_pdn.tcl $(FLOW_COMMON),$(STAGE_SETTINGS))

$(BUILD_DIR)/3_pdn.odb: $(BUILD_DIR)/stamps/pdn
	$(call run_stage,pdn,$(OPENROAD) flow/pdn.tcl)

$(BUILD_DIR)/stamps/place: FORCE $(BUILD_DIR)/3_pdn.odb
	$(call stamp,$(BUILD_DIR)/3_pdn.odb flow/place.tcl $(FLOW_COMMON) $(if $(BLOCK_VIEWS),flow/fences.tcl),$(STAGE_SETTINGS))

$(BUILD_DIR)/4_place.odb: $(BUILD_DIR)/stamps/place
	$(call run_stage,place,$(OPENROAD) flow/place.tcl)

# Slack is reported in a session of its own, since case analysis set after
# repair in the placement session did not reach the timer.
$(BUILD_DIR)/stamps/report: FORCE $(BUILD_DIR)/4_place.odb
	$(call stamp,$(BUILD_DIR)/4_place.odb flow/report.tcl $(FLOW_COMMON),$(STAGE_SETTINGS))

$(REPORTS_DIR)/place_timing.rpt: $(BUILD_DIR)/stamps/report
	$(call run_stage,report,$(OPENROAD) flow/report.tcl)

# -----------------------------------------------------------------------------
# Clock tree, routing and final database
# -----------------------------------------------------------------------------
ROUTE_OPENROAD = openroad -no_init -no_splash -exit -threads $(ROUTE_THREADS)
ROUTE_SETTINGS = $(STAGE_SETTINGS) $(ROUTE_THREADS) $(REPAIR_SETUP) $(CONGESTION_ITERATIONS) \
  $(ROUTE_ITERATIONS)

# A run that only has to reach GDS can leave out setup repair, stop global
# routing's overflow rounds early and cut detailed routing's iterations
# (64 is the router's default).
export REPAIR_SETUP          ?= 1
export CONGESTION_ITERATIONS ?= 30
export ROUTE_ITERATIONS      ?= 64

# The top's clock plan pads its partition branches to the partition's
# latency budget.
export PARTITION_LATENCY_FILE = $(PARTITION_DIR)/clock_latency_budget.txt
CTS_INPUTS = flow/cts.tcl flow/clock_fanout.tcl flow/hold_record.tcl $(FLOW_COMMON) $(if $(BLOCK_VIEWS),flow/clock_plan.tcl $(PARTITION_LATENCY_FILE))

$(BUILD_DIR)/stamps/cts: FORCE $(BUILD_DIR)/4_place.odb
	$(call stamp,$(BUILD_DIR)/4_place.odb $(CTS_INPUTS),$(ROUTE_SETTINGS))

$(BUILD_DIR)/5_cts.odb: $(BUILD_DIR)/stamps/cts
	$(call run_stage,cts,THREADS=$(ROUTE_THREADS) $(ROUTE_OPENROAD) flow/cts.tcl)

$(BUILD_DIR)/stamps/route: FORCE $(BUILD_DIR)/5_cts.odb
	$(call stamp,$(BUILD_DIR)/5_cts.odb flow/route.tcl flow/hold_record.tcl $(FLOW_COMMON),$(ROUTE_SETTINGS))

$(BUILD_DIR)/6_route.odb: $(BUILD_DIR)/stamps/route
	$(call run_stage,route,THREADS=$(ROUTE_THREADS) $(ROUTE_OPENROAD) flow/route.tcl)

# Timing repair on the routed database, with the extraction in a session
# of its own. The top also trims its clock there, and mends the hold
# misses that the extraction of the ECO's result shows.
ECO_INPUTS = flow/eco.tcl flow/hold_record.tcl $(FLOW_COMMON) \
  $(if $(BLOCK_VIEWS),flow/clock_trim.tcl flow/eco_hold.tcl $(PARTITION_LATENCY_FILE))

$(BUILD_DIR)/stamps/eco: FORCE $(BUILD_DIR)/6_route.odb
	$(call stamp,$(BUILD_DIR)/6_route.odb $(ECO_INPUTS),$(ROUTE_SETTINGS))

$(BUILD_DIR)/6_eco.odb: $(BUILD_DIR)/stamps/eco
	$(call run_stage,eco_extract,ECO_STEP=extract $(ROUTE_OPENROAD) flow/eco.tcl)
	$(call run_stage,eco,THREADS=$(ROUTE_THREADS) ECO_STEP=repair $(ROUTE_OPENROAD) flow/eco.tcl)
	$(if $(BLOCK_VIEWS),$(call run_stage,eco_hold_extract,ECO_STEP=hold_extract $(ROUTE_OPENROAD) flow/eco_hold.tcl))
	$(if $(BLOCK_VIEWS),$(call run_stage,eco_hold,THREADS=$(ROUTE_THREADS) ECO_STEP=hold $(ROUTE_OPENROAD) flow/eco_hold.tcl))

$(BUILD_DIR)/stamps/final: FORCE $(BUILD_DIR)/6_eco.odb
	$(call stamp,$(BUILD_DIR)/6_eco.odb flow/final.tcl $(FLOW_COMMON),$(ROUTE_SETTINGS))

$(BUILD_DIR)/6_final.odb: $(BUILD_DIR)/stamps/final
	$(call run_stage,final,THREADS=$(ROUTE_THREADS) $(ROUTE_OPENROAD) flow/final.tcl)

# -----------------------------------------------------------------------------
# GDS
# -----------------------------------------------------------------------------
GDS_LEFS  = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(MACRO_LEFS)
GDS_CELLS = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(SRAMS:%=$(SRAM_DIR)/gds/%.gds) \
            $(if $(BLOCK_VIEWS),$(PARTITION_DIR)/6_final.gds)

# The SRAMs' bit-cell kit holds these cells empty by design.
GDS_ALLOW_EMPTY = RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

$(BUILD_DIR)/stamps/gds: FORCE $(BUILD_DIR)/6_final.odb
	$(call stamp,$(BUILD_DIR)/6_final.def flow/gds.py $(GDS_LEFS) $(GDS_CELLS),$(STAGE_SETTINGS) $(GDS_ALLOW_EMPTY))

$(BUILD_DIR)/6_final.gds: $(BUILD_DIR)/stamps/gds
	$(call run_stage,gds,klayout -zz -r flow/gds.py -rd design=$(LEVEL) -rd platform=$(PLATFORM_DIR) \
	  -rd def_file=$(BUILD_DIR)/6_final.def -rd lefs="$(GDS_LEFS)" -rd cells="$(GDS_CELLS)" \
	  -rd allow_empty='$(GDS_ALLOW_EMPTY)' -rd out_file=$@)

$(BUILD_DIR)/6_final.png: $(BUILD_DIR)/6_final.gds flow/picture.py
	$(call run_stage,picture,klayout -zz -r flow/picture.py -rd gds_file=$< -rd platform=$(PLATFORM_DIR) \
	  -rd out_file=$@)

# -----------------------------------------------------------------------------
# Partition views for the top
# -----------------------------------------------------------------------------
# One session for each corner, because a view written with several corners
# loaded takes the slow clock-to-output. The slow session also writes the
# partition's clock latency budget.
$(BUILD_DIR)/stamps/abstract: FORCE $(BUILD_DIR)/6_final.odb
	$(call stamp,$(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final.spef $(BUILD_DIR)/6_final.def flow/abstract.tcl \
	  flow/lef_antenna.py flow/lef_outline.py $(FLOW_COMMON) $(MACRO_TYP_LIBS) $(TEST_SDC) $(TEST_BLOCK_LIBS),$(STAGE_SETTINGS))

# The abstract writer leaves out each pin's gate and diffusion area, which
# the level above needs for its antenna check and repair: lef_antenna.py
# adds them from the routed DEF and the cells' LEFs. At the top, the
# obstructions are set to the whole outline, and cut clear of the TopMetal2
# supply straps so that the chip can join them at the edges.
$(BUILD_DIR)/views/$(LEVEL).lef: $(BUILD_DIR)/stamps/abstract
	$(call run_stage,abstract_lef,CORNER=slow VIEW=lef $(OPENROAD) flow/abstract.tcl)
	$(call run_stage,abstract_antenna,python3 flow/lef_antenna.py --lef $@ --def $(BUILD_DIR)/6_final.def \
	  --cell-lefs $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(MACRO_LEFS) --report $(REPORTS_DIR)/abstract_antenna.rpt)
	$(if $(BLOCK_VIEWS),$(call run_stage,abstract_outline,python3 flow/lef_outline.py --lef $@ \
	  --clear-layer TopMetal2 --spacing 2 --report $(REPORTS_DIR)/abstract_outline.rpt))

$(BUILD_DIR)/views/$(LEVEL)_%.lib: $(BUILD_DIR)/stamps/abstract
	$(call run_stage,abstract_$*,CORNER=$* VIEW=lib $(OPENROAD) flow/abstract.tcl)

# The test views hold test_mode high and leave scan_en free, so that the
# chip can time the scan enable. The top's are written over the partition's.
TEST_SDC        = constraints/$(LEVEL)_shift.sdc
TEST_BLOCK_LIBS = $(if $(BLOCK_VIEWS),$(foreach corner,slow fast typ,$(PARTITION_DIR)/views/$(PARTITION)_test_$(corner).lib))
test_libs       = $(SRAMS:%=$(SRAM_DIR)/lib/%_$(1).lib) $(if $(BLOCK_VIEWS),$(PARTITION_DIR)/views/$(PARTITION)_test_$(2).lib)

$(BUILD_DIR)/views/$(LEVEL)_test_%.lib: $(BUILD_DIR)/stamps/abstract
	$(call run_stage,abstract_test_$*,CORNER=$* VIEW=lib TEST_VIEW=1 SDC=$(TEST_SDC) \
	  MACRO_SLOW_LIBS="$(call test_libs,slow_1p08V_125C,slow)" MACRO_FAST_LIBS="$(call test_libs,fast_1p32V_m55C,fast)" \
	  MACRO_TYP_LIBS="$(call test_libs,typ_1p20V_25C,typ)" $(OPENROAD) flow/abstract.tcl)

$(BUILD_DIR)/clock_latency_budget.txt: $(BUILD_DIR)/views/$(LEVEL)_slow.lib
	@test -s $@ || { echo "$@ was not written"; exit 1; }

# The partition is always built with full repair, whatever the top's run
# leaves out.
partition_views:
	$(MAKE) -f flow.mk LEVEL=$(PARTITION) BUILD_DIR=$(PARTITION_DIR) DESIGN_JSON=$(PARTITION_JSON) \
	  SDC=constraints/$(PARTITION)_func.sdc LEVEL_SETTINGS=flow/$(PARTITION).tcl \
	  REPAIR_SETUP=1 CONGESTION_ITERATIONS=30 ROUTE_ITERATIONS=64 abstract gds

# -----------------------------------------------------------------------------
# Floorplan and scan check
# -----------------------------------------------------------------------------
check_floorplan: $(BUILD_DIR)/4_place.odb
	PLACED_DB=$(BUILD_DIR)/4_place.odb $(OPENROAD) scripts/check_floorplan.tcl

clean_level:
	rm -rf $(BUILD_DIR)
