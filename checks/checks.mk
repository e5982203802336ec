# ============================================================================
# checks.mk    Project checks beside sign-off, on open tools
# ============================================================================

CHECKS_ROOT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHECKS_OUT    ?= $(CHECKS_ROOT)/build/checks
CHECKS_PYTHON ?= python3
CHECKS_JOBS   ?= 3
FLOW_HOME     ?= /opt/orfs/flow
export FLOW_HOME

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# Each level's hand-off folder and sign-off report
CHECK_PART_FINAL  ?= $(CHECKS_ROOT)/build/iwq_part/final
CHECK_TOP_FINAL   ?= $(CHECKS_ROOT)/build/helvite_iwq/final
CHECK_PART_REPORT ?= $(CHECKS_ROOT)/build/signoff/iwq_part/report.json
CHECK_TOP_REPORT  ?= $(CHECKS_ROOT)/build/signoff/helvite_iwq/report.json

CHECK_PART_V     := $(CHECK_PART_FINAL)/iwq_part.v
CHECK_PART_SPEF  := $(CHECK_PART_FINAL)/iwq_part.spef
CHECK_PART_DEF   := $(CHECK_PART_FINAL)/iwq_part.def
CHECK_PART_RTL   ?= $(sort $(wildcard $(CHECKS_ROOT)/rtl/lib/*.sv)) $(sort $(wildcard $(CHECKS_ROOT)/rtl/part/*.sv))
CHECK_TOP_RTL    ?= $(CHECK_PART_RTL) $(sort $(wildcard $(CHECKS_ROOT)/rtl/top/*.sv))

# The routed top once its hand-off is there, else the placed top with wires
# estimated from the placement
CHECK_TOP_PLACED := $(CHECKS_ROOT)/build/helvite_iwq/orfs/results/asap7/helvite_iwq/base/3_6_place_repair_timing.odb.def
ifneq ($(wildcard $(CHECK_TOP_FINAL)/helvite_iwq.v),)
CHECK_TOP_STAGE  := routed
CHECK_TOP_V      := $(CHECK_TOP_FINAL)/helvite_iwq.v
CHECK_TOP_SPEF   := $(CHECK_TOP_FINAL)/helvite_iwq.spef
else
CHECK_TOP_STAGE  := placed
CHECK_TOP_V      := $(CHECKS_OUT)/helvite_iwq/placed.v
CHECK_TOP_SPEF   := $(CHECKS_OUT)/helvite_iwq/placed.spef
endif

# Run a check, keep its lines, pass on its verdict
define run_check
	@mkdir -p $(CHECKS_OUT)
	@$(1) 2>&1 | tee $(CHECKS_OUT)/$(2).txt; exit $${PIPESTATUS[0]}
endef

$(CHECKS_OUT)/helvite_iwq/placed.v $(CHECKS_OUT)/helvite_iwq/placed.spef: $(CHECK_TOP_PLACED) $(CHECKS_ROOT)/checks/placed_top.tcl
	mkdir -p $(@D)
	EXTRA_LEFS=$(CHECKS_ROOT)/build/iwq_part/views/iwq_part.lef EXTRA_LIBS=$(CHECK_PART_FINAL)/iwq_part_slow.lib \
	DEF_FILE=$(CHECK_TOP_PLACED) NETLIST=$(CHECKS_OUT)/helvite_iwq/placed.v SPEF=$(CHECKS_OUT)/helvite_iwq/placed.spef \
	    openroad -no_splash -threads $(CHECKS_JOBS) -exit $(CHECKS_ROOT)/checks/placed_top.tcl \
	    > $(CHECKS_OUT)/helvite_iwq/placed_top.log 2>&1 || { tail -20 $(CHECKS_OUT)/helvite_iwq/placed_top.log; exit 1; }

# ----------------------------------------------------------------------------
# Scan shift through every chain
# ----------------------------------------------------------------------------

.PHONY: checks-scan checks-scan-part checks-scan-top
checks-scan: checks-scan-part checks-scan-top

checks-scan-part:
	$(call run_check,$(CHECKS_PYTHON) $(CHECKS_ROOT)/checks/scan_shift.py --level iwq_part --top iwq_part --chains 4 \
	    --out $(CHECKS_OUT)/iwq_part/scan $(CHECK_PART_V),scan_iwq_part)

checks-scan-top: $(CHECK_TOP_V)
	$(call run_check,$(CHECKS_PYTHON) $(CHECKS_ROOT)/checks/scan_shift.py --level helvite_iwq --top helvite_iwq --chains 36 \
	    --out $(CHECKS_OUT)/helvite_iwq/scan $(CHECK_TOP_V) $(CHECK_PART_V),scan_helvite_iwq)

# ----------------------------------------------------------------------------
# Control outputs known after reset, RTL and netlist of each level
# ----------------------------------------------------------------------------

.PHONY: checks-reset
checks-reset: $(CHECK_TOP_V)
	$(call run_check,$(CHECKS_PYTHON) $(CHECKS_ROOT)/checks/reset_x.py --level iwq_part --view rtl --ports $(CHECK_PART_V) \
	    --out $(CHECKS_OUT)/iwq_part/reset_rtl $(CHECK_PART_RTL),reset_iwq_part_rtl)
	$(call run_check,$(CHECKS_PYTHON) $(CHECKS_ROOT)/checks/reset_x.py --level iwq_part --view netlist --ports $(CHECK_PART_V) \
	    --out $(CHECKS_OUT)/iwq_part/reset_netlist $(CHECK_PART_V),reset_iwq_part_netlist)
	$(call run_check,$(CHECKS_PYTHON) $(CHECKS_ROOT)/checks/reset_x.py --level helvite_iwq --view rtl --ports $(CHECK_TOP_V) \
	    --out $(CHECKS_OUT)/helvite_iwq/reset_rtl $(CHECK_TOP_RTL),reset_helvite_iwq_rtl)
	$(call run_check,$(CHECKS_PYTHON) $(CHECKS_ROOT)/checks/reset_x.py --level helvite_iwq --view netlist --ports $(CHECK_TOP_V) \
	    --out $(CHECKS_OUT)/helvite_iwq/reset_netlist $(CHECK_TOP_V) $(CHECK_PART_V),reset_helvite_iwq_netlist)

# ----------------------------------------------------------------------------
# Flat timing across the partitions
# ----------------------------------------------------------------------------

.PHONY: checks-flat
checks-flat: $(CHECK_TOP_V) $(CHECK_TOP_SPEF)
	$(call run_check,$(CHECKS_PYTHON) $(CHECKS_ROOT)/checks/flat_timing.py --stage $(CHECK_TOP_STAGE) \
	    --top-netlist $(CHECK_TOP_V) --top-spef $(CHECK_TOP_SPEF) --part-netlist $(CHECK_PART_V) \
	    --part-spef $(CHECK_PART_SPEF) --sdc $(CHECKS_ROOT)/constraints/helvite_iwq.sdc \
	    --out $(CHECKS_OUT)/helvite_iwq/flat --jobs $(CHECKS_JOBS),flat_timing)

# ----------------------------------------------------------------------------
# Targets that sign-off does not measure
# ----------------------------------------------------------------------------

CHECK_TARGETS := $(CHECKS_PYTHON) $(CHECKS_ROOT)/checks/targets.py

.PHONY: checks-targets checks-utilization checks-slvt checks-hold checks-ir checks-clock checks-snoop checks-integration \
    checks-spares
checks-targets: checks-utilization checks-slvt checks-hold checks-ir checks-clock checks-snoop checks-integration \
    checks-spares

checks-utilization:
	$(call run_check,$(CHECK_TARGETS) utilization --def-file $(CHECK_PART_DEF),utilization)

checks-slvt: $(CHECK_TOP_V)
	$(call run_check,$(CHECK_TARGETS) slvt --part-netlist $(CHECK_PART_V) --top-netlist $(CHECK_TOP_V),slvt)

checks-hold: $(CHECK_TOP_V)
	$(call run_check,$(CHECK_TARGETS) hold --part-netlist $(CHECK_PART_V) --top-netlist $(CHECK_TOP_V),hold)

checks-ir:
	$(call run_check,$(CHECK_TARGETS) ir --part-report $(CHECK_PART_REPORT) \
	    --top-report $(CHECK_TOP_REPORT),ir_drop)

# Clock tree reports of each level's final database, at both corners; the
# reports are made first, so that a rebuild from a clean checkout has them
checks-clock: iwq_part-clock-report top-clock-report
	$(call run_check,$(CHECK_TARGETS) clock \
	    --part-clock $(CHECKS_ROOT)/build/iwq_part/logs/asap7/iwq_part/base/clock_tree_CORNER.log \
	    --part-db $(CHECKS_ROOT)/build/iwq_part/results/asap7/iwq_part/base/6_final.odb \
	    --top-clock $(CHECKS_ROOT)/build/helvite_iwq/orfs/logs/asap7/helvite_iwq/base/clock_tree_CORNER.log \
	    --top-db $(CHECK_TOP_FINAL)/helvite_iwq.odb,clock_tree)

checks-snoop:
	$(call run_check,$(CHECKS_PYTHON) $(CHECKS_ROOT)/checks/snoop_latency.py --view rtl --ports $(CHECK_PART_V) \
	    --out $(CHECKS_OUT)/iwq_part/snoop_rtl $(CHECK_PART_RTL),snoop_rtl)
	$(call run_check,$(CHECKS_PYTHON) $(CHECKS_ROOT)/checks/snoop_latency.py --view netlist --ports $(CHECK_PART_V) \
	    --out $(CHECKS_OUT)/iwq_part/snoop_netlist $(CHECK_PART_V),snoop_netlist)

# Spare groups by region and kind, each with its inputs on its tie cell and
# its outputs open
checks-spares:
	$(call run_check,$(CHECKS_PYTHON) $(CHECKS_ROOT)/checks/spares.py --def-file $(CHECK_PART_DEF) --groups 16,spares_iwq_part)
	$(call run_check,$(CHECKS_PYTHON) $(CHECKS_ROOT)/checks/spares.py --def-file $(CHECK_TOP_FINAL)/helvite_iwq.def \
	    --groups 32,spares_helvite_iwq)

# The block's crossing exceptions for the chip's SDC, on its slow view
checks-integration:
	$(call run_check,BLOCK_LIB=$(CHECK_TOP_FINAL)/helvite_iwq_slow.lib \
	    INTEGRATION_SDC=$(CHECKS_ROOT)/constraints/helvite_iwq_integration.sdc WORK=$(CHECKS_OUT)/integration \
	    sta -no_splash -exit $(CHECKS_ROOT)/checks/integration_sdc.tcl,integration)

# ----------------------------------------------------------------------------
# All of them
# ----------------------------------------------------------------------------

# Each check runs whatever the others gave
.PHONY: checks
checks:
	@failed=""; \
	for target in checks-scan checks-reset checks-flat checks-targets; do \
	    $(MAKE) --no-print-directory -k $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL  checks:$$failed"; exit 1; fi; \
	echo "PASS  checks"
