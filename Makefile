# ============================================================================
# Makefile    Helvite-IWQ build, checks and hand-off views
# ============================================================================

SHELL   := /bin/bash
ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
SIGNOFF ?= signoff
PYTHON  ?= python3

include tools/flow.mk
include tools/top.mk
include tools/checks.mk
include tools/b0.mk
include tools/sim.mk
include checks/checks.mk

.DEFAULT_GOAL := all

# ----------------------------------------------------------------------------
# Implementation
# ----------------------------------------------------------------------------

# Hand-off views of both levels: GDS, LEF, Liberty, netlist, SPEF and SDC in
# build/<level>/final
.PHONY: all handoff place
all: handoff

handoff: iwq_part-handoff iwq_part-route-picture top-handoff spare-pictures

place: iwq_part-views iwq_part-picture iwq_part-check top-place-check

# Pictures of both layouts with the spare cells marked, from the hand-off
# GDS and DEF (KLayout's Python module)
PICTURE_PYTHON ?= $(or $(PYTHON_EXE),python3)
PICTURE_LEFS = $(foreach vt,R L SL,--lef $(TOP_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    --lef $(TOP_PLATFORM)/lef/fakeregfile_128x64.lef

$(BUILD)/iwq_part/spares.png: $(BUILD)/iwq_part/stamps/handoff.out flow/common/spare_picture.py
	$(PICTURE_PYTHON) flow/common/spare_picture.py --gds $(BUILD)/iwq_part/final/iwq_part.gds \
	    --def $(BUILD)/iwq_part/final/iwq_part.def $(PICTURE_LEFS) --png $@

$(TOP_BUILD)/spares.png: $(BUILD)/iwq_part/stamps/handoff.out $(TOP_STAMPS)/handoff.out flow/common/spare_picture.py
	$(PICTURE_PYTHON) flow/common/spare_picture.py --gds $(TOP_FINAL)/helvite_iwq.gds \
	    --def $(TOP_FINAL)/helvite_iwq.def --part-def $(BUILD)/iwq_part/final/iwq_part.def \
	    $(PICTURE_LEFS) --lef $(BUILD)/iwq_part/final/iwq_part.lef --png $@

.PHONY: spare-pictures
spare-pictures: $(BUILD)/iwq_part/spares.png $(TOP_BUILD)/spares.png

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Every level from synthesis to GDS, with the top's closing ECO, sign-off
# of the partition and then the top, the project's own checks and the
# closing ECO's proof.
# Every step runs; the target fails if any of them failed. SIGNOFF_ARGS adds
# options to every sign-off run, such as --record to write their figures to
# runs/signoff.csv.
SIGNOFF_CORES ?= 8
SIGNOFF_ARGS  ?=

.PHONY: signoff
signoff: handoff power-sources-check
	status=0; \
	$(SIGNOFF) run signoff/iwq_part.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) || status=1; \
	$(SIGNOFF) run signoff/helvite_iwq.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	$(MAKE) --no-print-directory top-close-check || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Supply sources
# ----------------------------------------------------------------------------

# The top's sign-off sources follow the bump plan over the partition's
# outline: power-sources rewrites them, the check fails on a stale list
SOURCES_LEF ?= build/iwq_part/final/iwq_part.lef

.PHONY: power-sources power-sources-check
power-sources:
	$(PYTHON) flow/helvite_iwq/bumps.py $(SOURCES_LEF) signoff/helvite_iwq.toml

power-sources-check:
	$(PYTHON) flow/helvite_iwq/bumps.py $(SOURCES_LEF) signoff/helvite_iwq.toml --check

# ----------------------------------------------------------------------------
# Verification
# ----------------------------------------------------------------------------

.PHONY: bench model pytest
bench:
	$(SIGNOFF) run signoff/iwq_part.toml --only lock,design,bench --out build/signoff/iwq_part.bench
	$(SIGNOFF) run signoff/helvite_iwq.toml --only lock,design,bench --out build/signoff/helvite_iwq.bench

model:
	$(MAKE) -C model

pytest:
	$(PYTHON) -m pytest -q tests

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# Sign-off runs take many cores each; CI has the machine to itself
CI_CORES ?= 12

.PHONY: ci ci-function ci-partition ci-early
ci: pytest ci-function ci-partition ci-early bench-units

# Testbench, design rules, coverage and mutants at both levels
ci-function:
	$(SIGNOFF) run signoff/iwq_part.toml --only lock,design,bench,coverage,mutants -j $(CI_CORES) \
	    --out build/signoff/ci_iwq_part
	$(SIGNOFF) run signoff/helvite_iwq.toml --only lock,design,bench,coverage,mutants -j $(CI_CORES) \
	    --out build/signoff/ci_helvite_iwq

# The partition through placement: gate, floorplan check, equivalence
ci-partition: iwq_part-views iwq_part-gate iwq_part-check iwq_part-equivalence
	$(MAKE) --no-print-directory power-sources-check SOURCES_LEF=build/iwq_part/views/iwq_part.lef

# Constraints and taps of the placed partition, and of the synthesized top
# against the placed partition's views
ci-early: iwq_part-views top-synth
	$(SIGNOFF) run signoff/iwq_part.toml --early build/iwq_part/views/iwq_part.def -j $(CI_CORES) \
	    --out build/signoff/ci_iwq_part.early
	$(SIGNOFF) run signoff/helvite_iwq.toml --early build/helvite_iwq/synth/helvite_iwq.v \
	    -D part_views=build/iwq_part/views -j $(CI_CORES) --out build/signoff/ci_helvite_iwq.early
