# -----------------------------------------------------------------------------
# checks.mk: the project's own checks beside sign-off
# -----------------------------------------------------------------------------
SHELL := /bin/bash

export PDK_ROOT  ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR    := /tmp

PYTHON      ?= /usr/bin/python3
CHECKS_DIR  ?= build/checks
CHECK_STAGE ?= final

# The top under check: its build folder, its sign-off run and the design
# file of its RTL.
TOP_BUILD   ?= build/hop_estimator
TOP_SIGNOFF ?= hop_estimator
TOP_DESIGN  ?= design.json

STA          = sta -no_init -no_splash -exit
OPENROAD_RUN = openroad -no_init -no_splash -exit

.PHONY: flat-timing scan-shift reset-xsim targets antenna-strict partition-antennas supply-sources \
        current-density clock-fanout

# -----------------------------------------------------------------------------
# Views by stage
# -----------------------------------------------------------------------------
# The final stage reads the flow's netlists and extracted parasitics, one
# set for both corners as the flow writes them. The placed stage writes a
# netlist and placement-estimated parasitics from each 4_place.odb and
# times with ideal clocks, since no tree exists yet. The netlist is
# written last, so that it stands only for a whole run.
level_build = $(if $(filter hop_estimator,$(1)),$(TOP_BUILD),build/$(1))

ifeq ($(CHECK_STAGE),place)
ifneq ($(TOP_BUILD),build/hop_estimator)
$(error the placed stage has no ECO'd top, so CHECK_STAGE=place takes the default TOP_BUILD)
endif
check_netlist = $(CHECKS_DIR)/place/$(1).v
check_spef    = $(CHECKS_DIR)/place/$(1).spef
CHECK_CLOCKS  = ideal
CHECK_VIEWS   = $(foreach level,correlator hop_estimator,$(call check_netlist,$(level)))
else ifeq ($(CHECK_STAGE),final)
check_netlist = $(call level_build,$(1))/6_final.v
check_spef    = $(call level_build,$(1))/6_final.spef
CHECK_CLOCKS  = propagated
CHECK_VIEWS   =
else
$(error CHECK_STAGE is final or place, not $(CHECK_STAGE))
endif

define place_views_tcl
read_db build/$(1)/4_place.odb
read_liberty $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach lib [glob $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x*_c2_bm_bist_slow_1p08V_125C.lib] {
  read_liberty $$lib
}
if {[file exists build/correlator/views/correlator_slow.lib] && "$(1)" ne "correlator"} {
  read_liberty build/correlator/views/correlator_slow.lib
}
source $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement -spef_file $(CHECKS_DIR)/place/$(1).spef
write_verilog $(CHECKS_DIR)/place/$(1).v
endef

$(CHECKS_DIR)/place/%.v: build/%/4_place.odb
	$(shell mkdir -p $(@D))$(file >$(@D)/$*_views.tcl,$(call place_views_tcl,$*))
	$(OPENROAD_RUN) $(@D)/$*_views.tcl > $(@D)/$*_views.log 2>&1 || { tail -20 $(@D)/$*_views.log; exit 1; }

# -----------------------------------------------------------------------------
# Flat timing
# -----------------------------------------------------------------------------
# Four sessions, one for each mode and corner, side by side.
FLAT_RUNS       = func:slow func:fast shift:slow shift:fast
FLAT_TIMING_DIR ?= $(CHECKS_DIR)/flat_timing

flat-timing: $(CHECK_VIEWS)
	@mkdir -p $(FLAT_TIMING_DIR)
	@pids=(); \
	for run in $(FLAT_RUNS); do \
	  mode=$${run%:*}; corner=$${run#*:}; \
	  FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_STAGE=$(CHECK_STAGE) FLAT_CLOCKS=$(CHECK_CLOCKS) \
	  FLAT_TOP_NETLIST=$(call check_netlist,hop_estimator) FLAT_PARTITION_NETLIST=$(call check_netlist,correlator) \
	  FLAT_TOP_SPEF=$(call check_spef,hop_estimator) FLAT_PARTITION_SPEF=$(call check_spef,correlator) \
	  FLAT_OUT=$(FLAT_TIMING_DIR) \
	    $(STA) scripts/flat_timing.tcl > $(FLAT_TIMING_DIR)/$${mode}_$$corner.log 2>&1 & \
	  pids+=($$!); \
	done; \
	status=0; \
	for pid in "$${pids[@]}"; do wait $$pid || status=1; done; \
	for run in $(FLAT_RUNS); do \
	  log=$(FLAT_TIMING_DIR)/$${run/:/_}.log; \
	  grep -E '^(flat |FLAT TIMING FAIL)' $$log || { echo "$$log:"; tail -3 $$log; status=1; }; \
	done; \
	exit $$status

# -----------------------------------------------------------------------------
# Scan shift
# -----------------------------------------------------------------------------
scan-shift: $(CHECK_VIEWS)
	@status=0; \
	$(PYTHON) scripts/scan_shift_sim.py correlator --netlist $(call check_netlist,correlator) \
	  --work $(CHECKS_DIR)/scan_correlator || status=1; \
	$(PYTHON) scripts/scan_shift_sim.py hop_estimator --netlist $(call check_netlist,hop_estimator) \
	  --partition-netlist $(call check_netlist,correlator) --work $(CHECKS_DIR)/scan_hop_estimator || status=1; \
	exit $$status

# -----------------------------------------------------------------------------
# Reset in four states
# -----------------------------------------------------------------------------
# The RTL of TOP_DESIGN, then the netlists of the stage.
reset-xsim: $(CHECK_VIEWS)
	@status=0; \
	$(PYTHON) scripts/reset_xsim.py --design $(TOP_DESIGN) --work $(CHECKS_DIR)/reset_xsim || status=1; \
	$(PYTHON) scripts/reset_xsim.py --netlist $(call check_netlist,hop_estimator) \
	  --partition-netlist $(call check_netlist,correlator) --work $(CHECKS_DIR)/reset_xsim_$(CHECK_STAGE) || status=1; \
	exit $$status

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------
# Reads the clock and boundary reports of flat-timing, which runs first.
# An ECO'd top takes its correction latency from the bench of its own
# sign-off run, which simulates the patched RTL.
targets:
	$(PYTHON) scripts/check_targets.py --stage $(CHECK_STAGE) --reports $(FLAT_TIMING_DIR) \
	  --top-build $(TOP_BUILD) --work $(CHECKS_DIR)/targets $(if $(filter-out hop_estimator,$(TOP_SIGNOFF)),--bench-run $(TOP_SIGNOFF))

# -----------------------------------------------------------------------------
# Antennas across the partition edge
# -----------------------------------------------------------------------------
# A stricter copy of the kit's antenna deck on the top's GDS, partitions
# merged. The deck takes about half an hour, so make signoff starts the
# report beside the sign-off runs, and the check judges it.
ANTENNA_REPORT  = $(CHECKS_DIR)/antenna/hop_estimator.lyrdb
ANTENNA_THREADS ?= 2

$(ANTENNA_REPORT): $(TOP_BUILD)/6_final.gds scripts/antenna_strict.py
	$(PYTHON) scripts/antenna_strict.py --run-only --gds $< --report $@ --threads $(ANTENNA_THREADS)

antenna-strict: $(ANTENNA_REPORT)
	$(PYTHON) scripts/antenna_strict.py --judge --report $<

# check_antennas on every top net that enters or leaves a partition, with
# the partition's abstract and the top's routed DEF
partition-antennas:
	@mkdir -p $(CHECKS_DIR)
	ANTENNA_DEF=$(TOP_BUILD)/6_final.def ANTENNA_OUT=$(CHECKS_DIR)/partition_antennas_$${PARTITION_DIODES:-keep}.rpt \
	  $(OPENROAD_RUN) scripts/partition_antennas.tcl > $(CHECKS_DIR)/partition_antennas.log 2>&1; status=$$?; \
	  tail -1 $(CHECKS_DIR)/partition_antennas.log; exit $$status

# -----------------------------------------------------------------------------
# Clock fanout after antenna repair
# -----------------------------------------------------------------------------
clock-fanout:
	@mkdir -p $(CHECKS_DIR)
	@status=0; \
	for level in correlator hop_estimator; do \
	  database=build/$$level/6_final.odb; \
	  test $$level = hop_estimator && database=$(TOP_BUILD)/6_final.odb; \
	  FANOUT_DB=$$database FANOUT_OUT=$(CHECKS_DIR)/clock_fanout_$$level.rpt \
	    $(OPENROAD_RUN) scripts/clock_fanout_report.tcl > $(CHECKS_DIR)/clock_fanout_$$level.log 2>&1 || \
	    { tail -3 $(CHECKS_DIR)/clock_fanout_$$level.log; status=1; }; \
	done; exit $$status

# -----------------------------------------------------------------------------
# Supply feed points
# -----------------------------------------------------------------------------
# The IR-drop feed points in the sign-off configurations must be those of
# the built top, since both are read off its TopMetal2 straps.
supply-sources:
	@status=0; \
	for level in hop_estimator correlator; do \
	  $(PYTHON) scripts/supply_sources.py --level $$level --def $(TOP_BUILD)/6_final.def \
	    --check signoff/$${level}_sources.toml || status=1; \
	done; \
	exit $$status

# -----------------------------------------------------------------------------
# Supply current density
# -----------------------------------------------------------------------------
# Every resistor of the IR step's grids, both levels and both nets, against
# the technology LEF's DCCURRENTDENSITY AVERAGE. {level} and {net} stand
# in the paths, which can be set on the command line. {level} is a sign-off
# run name, and signoff/{level}.toml its configuration.
DENSITY_TECH_LEF ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
DENSITY_CURRENTS ?= build/signoff/{level}/ir/{net}.current.csv
DENSITY_LAYOUT   ?= build/signoff/{level}/layout/final.odb

current-density:
	$(PYTHON) scripts/current_density.py --levels correlator $(TOP_SIGNOFF) --tech-lef $(DENSITY_TECH_LEF) \
	  --currents '$(DENSITY_CURRENTS)' --layout '$(DENSITY_LAYOUT)' \
	  --work $(CHECKS_DIR)/current_density --report $(CHECKS_DIR)/current_density/report.txt
