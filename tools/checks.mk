# ============================================================================
# checks.mk    Clock tree report of the routed top, in laypnr
# ============================================================================

CHECKS_TOOLS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHECKS_TOP_BASE   := $(CHECKS_TOOLS_ROOT)/build/helvite_iwq/orfs/results/asap7/helvite_iwq/base
CHECKS_NLDM       := $(FLOW_HOME)/platforms/asap7/lib/NLDM
CHECKS_PART_VIEWS := $(CHECKS_TOOLS_ROOT)/build/iwq_part/final

# The top's flow settings name no corner libraries; each corner's cells and
# the partition's view of that corner are given here
CHECKS_TOP_SLOW = $(sort $(wildcard $(CHECKS_NLDM)/asap7sc7p5t_*_*VT_SS_nldm_2*.lib*)) \
                  $(CHECKS_NLDM)/fakeregfile_128x64.lib $(CHECKS_PART_VIEWS)/iwq_part_slow.lib
CHECKS_TOP_FAST = $(filter-out %250407.lib.gz,$(sort $(wildcard $(CHECKS_NLDM)/asap7sc7p5t_*_*VT_FF_nldm_2*.lib*))) \
                  $(CHECKS_NLDM)/fakeregfile_128x64.lib $(CHECKS_PART_VIEWS)/iwq_part_fast.lib

# Clock insertion delay and skew of the top's final database, one session a
# corner; the log lands beside the flow's own logs
.PHONY: helvite_iwq-clock-report
helvite_iwq-clock-report:
	for corner in slow fast; do \
	    $(TOP_ORFS_MAKE) run RUN_SCRIPT=$(CHECKS_TOOLS_ROOT)/flow/common/report_clock_tree.tcl \
	        RUN_LOG_NAME_STEM=clock_tree_$$corner CLOCK_CORNER=$$corner NUM_CORES=3 \
	        SLOW_LIB_FILES="$(CHECKS_TOP_SLOW)" FAST_LIB_FILES="$(CHECKS_TOP_FAST)" \
	        CLOCK_DB=$(CHECKS_TOP_BASE)/6_final.odb CLOCK_SPEF=$(CHECKS_TOP_BASE)/6_final.spef \
	        CLOCK_SDC=$(CHECKS_TOP_BASE)/6_final.sdc || exit 1; \
	done
