# -----------------------------------------------------------------------------
# Makefile: tests, flow and sign-off of both levels
# -----------------------------------------------------------------------------
SHELL := /bin/bash

export PDK_ROOT  ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR    := /tmp

PYTHON  ?= /usr/bin/python3
THREADS ?= 4
SIGNOFF  = signoff run -j $(THREADS)

# make signoff runs the command at its own thread count, with the flags
# given here: --record writes runs/signoff.csv, and make release gives
# --release.
SIGNOFF_THREADS ?= 12
SIGNOFF_FLAGS   ?=
SIGNOFF_LEVEL    = signoff run -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS)
LEVELS   = correlator hop_estimator

.PHONY: test test-function test-partition-flow test-early cases checks \
        synth place views signoff power-copies release handoff clean

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------
# The function checks and the partition's flow run side by side.
test:
	$(MAKE) -j 2 --no-print-directory test-function test-partition-flow
	$(MAKE) --no-print-directory test-early

test-function:
	$(SIGNOFF) signoff/hop_estimator.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_hop_estimator
	$(SIGNOFF) signoff/correlator.toml --only lock,design --out build/signoff/ci_correlator

test-partition-flow:
	$(MAKE) -f flow.mk LEVEL=correlator place check_floorplan

test-early:
	$(MAKE) -f flow.mk LEVEL=hop_estimator synth
	$(SIGNOFF) signoff/correlator.toml --early build/correlator/4_place.odb
	$(SIGNOFF) signoff/hop_estimator.toml --early build/hop_estimator/1_synth.v

# -----------------------------------------------------------------------------
# Own checks beside sign-off
# -----------------------------------------------------------------------------
include checks.mk
include handoff.mk
include trial.mk
include power.mk

# Run with -k, so that one failing check does not hide the others
checks: flat-timing scan-shift reset-xsim targets antenna-strict partition-antennas supply-sources \
        current-density chip-trial clock-fanout


# -----------------------------------------------------------------------------
# Generated test cases
# -----------------------------------------------------------------------------
cases:
	$(PYTHON) tests/gen_cases.py

# -----------------------------------------------------------------------------
# Flow
# -----------------------------------------------------------------------------
synth:
	$(MAKE) -f flow.mk LEVEL=correlator synth
	$(MAKE) -f flow.mk LEVEL=hop_estimator synth

place:
	$(MAKE) -f flow.mk LEVEL=correlator place abstract
	$(MAKE) -f flow.mk LEVEL=hop_estimator place

# Both levels to GDS, the partition first, since the top is built on its views
views:
	$(MAKE) -f flow.mk LEVEL=correlator gds abstract
	$(MAKE) -f flow.mk LEVEL=hop_estimator gds abstract

# -----------------------------------------------------------------------------
# Sign-off of every level, then the own checks
# -----------------------------------------------------------------------------
# A failing check does not stop the others: the run's verdicts are collected
# and the target fails at the end if any did. The stricter antenna deck runs
# beside the sign-off runs.
signoff: views
	@mkdir -p build/checks
	status=0; \
	$(MAKE) --no-print-directory build/checks/antenna/hop_estimator.lyrdb \
	  > build/checks/antenna_run.log 2>&1 & antenna=$$!; \
	$(SIGNOFF_LEVEL) signoff/correlator.toml || status=1; \
	$(SIGNOFF_LEVEL) signoff/hop_estimator.toml || status=1; \
	wait $$antenna || { tail -5 build/checks/antenna_run.log; status=1; }; \
	$(MAKE) -k --no-print-directory checks || status=1; \
	exit $$status

# The partition's power with each copy's own activity, beside the sign-off
# figure, which counts four copies of correlator_0.
POWER_COPIES = 0 1 2 3
power-copies:
	$(PYTHON) scripts/power_copies.py --write-designs build/power/designs
	@mkdir -p build/power
	status=0; pids=; \
	for copy in $(POWER_COPIES); do \
	  signoff run -j 3 signoff/correlator.toml -D design_file=build/power/designs/correlator_copy$$copy.json \
	    --only power --out build/signoff/correlator_copy$$copy > build/power/copy$$copy.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	test $$status = 0 || { tail -3 build/power/copy*.log; exit 1; }
	$(PYTHON) scripts/power_copies.py --summary build/signoff --out build/power/copies.txt

# The release: the same build, with the command's release bars, then the
# hand-off views. A release run compares its figures with runs/signoff.csv,
# which a run of its own records (make signoff SIGNOFF_FLAGS=--record).
release:
	$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS=--release
	$(MAKE) --no-print-directory power-copies
	$(MAKE) --no-print-directory handoff

clean:
	rm -rf $(addprefix build/,$(LEVELS) signoff)
