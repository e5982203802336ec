# ============================================================================
# sim.mk    Unit testbenches in Poppy
# ============================================================================

SIM_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SIM_OUT     ?= $(SIM_ROOT)/build/bench_units
SIM_PYTHON  ?= python3
SIM_SEED    ?= 1
SIM_THREADS ?= 3
SIM_TIMEOUT ?= 600
FLOW_HOME   ?= /opt/orfs/flow
export FLOW_HOME

# ----------------------------------------------------------------------------
# Benches and sources
# ----------------------------------------------------------------------------

# Each bench is UNIT_DIR/NAME.sv with top module NAME. Every RTL file is
# given, so that a module added by a repair is found without a change here;
# only the bench's own hierarchy is elaborated.
UNIT_DIR     ?= $(SIM_ROOT)/tests/bench
UNIT_BENCHES ?= iwq_part_false_match_tb iwq_apb_core_reset_tb

UNIT_RTL := $(SIM_ROOT)/sim/fakeregfile_128x64.sv \
            $(sort $(wildcard $(SIM_ROOT)/rtl/lib/*.sv)) \
            $(sort $(wildcard $(SIM_ROOT)/rtl/part/*.sv)) \
            $(sort $(wildcard $(SIM_ROOT)/rtl/top/*.sv))

UNIT_EXTRA_iwq_apb_core_reset_tb := $(SIM_ROOT)/tb/iwq_tb_apb_master.sv

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# The kit's models for the clock gates and reset bypass cells in the RTL,
# gathered into one library file by tools/check_simulation.py
$(SIM_OUT)/asap7_cells.v: $(SIM_ROOT)/tools/check_simulation.py
	mkdir -p $(@D)
	cd $(SIM_ROOT)/tools && $(SIM_PYTHON) -c 'import check_simulation; check_simulation.cell_library("$(@D)")'

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# One bench: a pass needs exit status 0 and BENCH PASS as the last line that
# the bench prints, with no BENCH FAIL anywhere. The simulator's own messages
# go to NAME.err, so that they cannot stand after the bench's last line.
define unit_run
( { echo "-v $(SIM_OUT)/asap7_cells.v"; printf '%s\n' $(UNIT_RTL) $(UNIT_EXTRA_$(1)) $(UNIT_DIR)/$(1).sv; } \
      > $(SIM_OUT)/$(1).f; \
  cd $(SIM_ROOT) && timeout $(SIM_TIMEOUT) poppy sim -f $(SIM_OUT)/$(1).f --top $(1) -nospecify \
      --timescale 1ns/1ps --seed $(SIM_SEED) --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
      > $(SIM_OUT)/$(1).log 2> $(SIM_OUT)/$(1).err; \
  code=$$?; \
  last=$$(grep -v '^[[:space:]]*$$' $(SIM_OUT)/$(1).log | tail -n 1); \
  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' $(SIM_OUT)/$(1).log; then \
      echo "PASS  $(1)"; \
  else \
      grep -h '^ERROR' $(SIM_OUT)/$(1).log $(SIM_OUT)/$(1).err | head -n 40; \
      grep -v ': warning: ' $(SIM_OUT)/$(1).err | tail -n 10; \
      echo "FAIL  $(1): exit $$code, last line '$$last', log $(SIM_OUT)/$(1).log"; \
      exit 1; \
  fi )
endef

# Every bench runs, and the target fails if any of them failed
.PHONY: bench-units
bench-units: $(SIM_OUT)/asap7_cells.v
	@status=0; \
	$(foreach bench,$(UNIT_BENCHES),$(call unit_run,$(bench)) || status=1;) \
	exit $$status
