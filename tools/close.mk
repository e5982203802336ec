# ============================================================================
# close.mk    Closing ECO of the routed top, in laypnr
# ============================================================================

# Flat timing across the partitions times some fabric inputs of the top's
# east stops later than the top's own session does, and can miss hold there
# at the fast corner. The routed database is copied to routed/, the ECO
# script runs on it and works hold to the flat slack of those ends, and its
# result in close/final becomes the top's hand-off. The partition is not
# touched.
#
# The stages are eco_level and eco_flat of b0.mk, on the partition's
# hand-off views.

CLOSE_START := $(TOP_BUILD)/routed
CLOSE_TOP   := $(TOP_CLOSE)

CLOSE_TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(B0_PROJECT)/flow/helvite_iwq/eco.mk WORK_HOME=$(CLOSE_TOP) FLOW_HOME=$(FLOW_HOME) \
    OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(NUM_CORES) \
    SDC_FILE=$(B0_PROJECT)/constraints/helvite_iwq.sdc CONSTRAINTS_SDC=$(B0_PROJECT)/constraints/helvite_iwq.sdc \
    VERILOG_FILES=$(CLOSE_START)/final/helvite_iwq.v PARTITION_VIEWS=$(PART_VIEWS)

helvite_iwq_close_ECO_AFTER  := flat
helvite_iwq_close_ECO_INPUTS := $(PART_VIEWS)/iwq_part_slow.lib $(PART_VIEWS)/iwq_part_fast.lib
helvite_iwq_close_ECO_VARS   := ECO_FLAT_HOLD=$(CLOSE_TOP)/flat_start

$(eval $(call eco_level,helvite_iwq,$(CLOSE_TOP),$(CLOSE_START),$(CLOSE_TOP_ORFS),\
    -D top_build=$(CLOSE_START) -D part_views=$(PART_VIEWS),\
    $(CLOSE_TOP_ORFS) run RUN_SCRIPT=$(B0_PROJECT)/flow/helvite_iwq/final_def.tcl RUN_LOG_NAME_STEM=6_final_def &&,\
    core_clk pclk,$(B0_CELL_LIBS) $(PART_VIEWS)/iwq_part_slow.lib,iwq_part,helvite_iwq_close))

$(eval $(call eco_flat,$(CLOSE_TOP),A0,$(CLOSE_START),$(PART_VIEWS)))

$(CLOSE_TOP)/stamps/parasitics.in: $(TOP_STAMPS)/routed.out
$(CLOSE_TOP)/stamps/flat.in: $(TOP_STAMPS)/routed.out

.PHONY: top-close top-close-check
top-close:       $(CLOSE_TOP)/stamps/handoff.out
top-close-check: $(CLOSE_TOP)/stamps/timing.out $(CLOSE_TOP)/stamps/eqcheck.out $(CLOSE_TOP)/stamps/macros.out
