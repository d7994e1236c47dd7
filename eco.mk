# -----------------------------------------------------------------------------
# eco.mk: release 1.2, the clip flag on out_status[7], as an ECO on the
# routed top of release 1.1
# -----------------------------------------------------------------------------
# The frozen RTL, bench, model and test generator of 1.1 stay as they are.
# The ECO's changes to them are patches in eco/, applied here to a copy in
# build/eco/src, whose design.json names the patched files. The copy is
# laid anew whenever a patch or a copied file changes in content.
SHELL := /bin/bash

ECO_DIR      := build/eco
ECO_SRC      := $(ECO_DIR)/src
ECO_PATCHES  := $(sort $(wildcard eco/*.patch))
ECO_COPIED   := design.json $(wildcard rtl/*.sv) tb/hop_estimator_tb.sv tests/gen_cases.py \
                $(wildcard model/*.py) scripts/eco_tree.py

.PHONY: eco-src

eco-src: $(ECO_SRC)/design.json

$(ECO_DIR)/stamps/src: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(ECO_PATCHES) $(ECO_COPIED); } > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi

$(ECO_SRC)/design.json: $(ECO_DIR)/stamps/src
	$(PYTHON) scripts/eco_tree.py --out $(ECO_SRC) $(ECO_PATCHES)

FORCE:

# -----------------------------------------------------------------------------
# The patched RTL, synthesized on its own
# -----------------------------------------------------------------------------
# Sign-off's equivalence check compares the ECO'd netlist with this one. The
# layout is never built from it.
.PHONY: eco-synth

eco-synth: eco-src
	$(MAKE) -f flow.mk LEVEL=hop_estimator BUILD_DIR=$(ECO_DIR)/synth DESIGN_JSON=$(ECO_SRC)/design.json synth

# -----------------------------------------------------------------------------
# The ECO on the routed top of release 1.1
# -----------------------------------------------------------------------------
.PHONY: eco eco-pictures

eco: eco-synth
	$(MAKE) -f flow.mk -f eco_flow.mk LEVEL=hop_estimator eco-layout eco-views

# runs/pictures/eco_*.png are copies of these
eco-pictures:
	$(MAKE) -f flow.mk -f eco_flow.mk LEVEL=hop_estimator eco-pictures
