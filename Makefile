# ============================================================================
# Makefile    Helvite-IWQ build, checks and hand-off views
# ============================================================================

SHELL   := /bin/bash
ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
SIGNOFF ?= signoff
PYTHON  ?= python3

include tools/flow.mk
include tools/top.mk

.DEFAULT_GOAL := all

# ----------------------------------------------------------------------------
# Implementation
# ----------------------------------------------------------------------------

.PHONY: all place
all: place

place: iwq_part-views iwq_part-picture iwq_part-check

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

.PHONY: ci
ci: pytest bench iwq_part-place iwq_part-eqcheck iwq_part-check
