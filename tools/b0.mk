# ============================================================================
# b0.mk    B0 slew and hold ECO of both levels, in laypnr
# ============================================================================

# ----------------------------------------------------------------------------
# Inputs and folders
# ----------------------------------------------------------------------------

# Each ECO starts from the final/ folder of an A0 build and writes its own
# build beside it. B0_PART_A0 and B0_TOP_A0 may point at other copies of
# the A0 layouts, each with final/ and synth/.
B0_PART_A0 ?= $(BUILD)/iwq_part
B0_TOP_A0  ?= $(BUILD)/helvite_iwq
B0_BUILD   ?= $(BUILD)/b0

B0_PART_START := $(abspath $(B0_PART_A0))
B0_TOP_START  := $(abspath $(B0_TOP_A0))
B0_OUT        := $(abspath $(B0_BUILD))
B0_PART       := $(B0_OUT)/iwq_part
B0_TOP        := $(B0_OUT)/helvite_iwq
B0_PROJECT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
B0_COMMON     := $(B0_PROJECT)/flow/common

B0_MODES   := func shift
B0_CORNERS := slow fast

B0_PART_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(B0_PROJECT)/flow/iwq_part/eco.mk WORK_HOME=$(B0_PART) FLOW_HOME=$(FLOW_HOME) \
    OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(NUM_CORES) SIGNOFF_REVISION=B0 \
    SDC_FILE=$(B0_PROJECT)/constraints/iwq_part.sdc CONSTRAINTS_SDC=$(B0_PROJECT)/constraints/iwq_part.sdc

B0_TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(B0_PROJECT)/flow/helvite_iwq/eco.mk WORK_HOME=$(B0_TOP) FLOW_HOME=$(FLOW_HOME) \
    OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(NUM_CORES) SIGNOFF_REVISION=B0 \
    SDC_FILE=$(B0_PROJECT)/constraints/helvite_iwq.sdc CONSTRAINTS_SDC=$(B0_PROJECT)/constraints/helvite_iwq.sdc \
    VERILOG_FILES=$(B0_TOP_START)/final/helvite_iwq.v PARTITION_VIEWS=$(B0_PART)/final

.PHONY: B0_FORCE
B0_FORCE:

# ----------------------------------------------------------------------------
# Stage stamps
# ----------------------------------------------------------------------------

# As in flow.mk: the .in stamp holds the hash of the stage's input files and
# of the stamp before it, and the stage runs when its .in is newer than its
# .out. Comment lines of make files do not count. A missing input stops the
# stage.
#
# $(1) stamp folder, $(2) stage, $(3) stage before, $(4) input files,
# $(5) recipe
define eco_stage
$(1)/$(2).in: $(if $(3),$(1)/$(3).out) B0_FORCE
	@mkdir -p $$(@D)
	@set -o pipefail; { $(if $(3),cat $(1)/$(3).out;) sha256sum $(filter-out %.mk,$(4)) /dev/null; \
	   $(foreach mk,$(filter %.mk,$(4)),sed -e '/^[[:space:]]*#/d' -e '/^[[:space:]]*$$$$/d' $(mk);) } \
	   | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(1)/$(2).out: $(1)/$(2).in
	@echo "== eco $(patsubst $(BUILD)/%/stamps,%,$(1)) $(2)"
	@start=$$$$(date +%s); \
	{ $(5); } && \
	echo "$(2) $$$$(( $$$$(date +%s) - start )) s" >> $(1)/times.txt
	@cp $$< $$@
endef

# ----------------------------------------------------------------------------
# Stages of a level
# ----------------------------------------------------------------------------

# $(1) level, $(2) the ECO's folder, $(3) the start's folder, $(4) its flow
# make call, $(5) signoff options that point the A0 configuration at the
# start, $(6) extra final steps, $(7) clocks for the proof, $(8) libraries
# for the proof, $(9) macro cells, $(10) the ECO's name, whose _ECO_AFTER,
# _ECO_INPUTS and _ECO_VARS variables it reads, with _ECO_CONFIG (the start's
# sign-off configuration, else the level's), _ECO_PROOF and _ECO_TIMING_VARS
# (for the ECO's timing report)
define eco_level

# Sign-off's own parasitics of the start layout, from a run of the A0
# configuration that extracts and annotates alone
$(call eco_stage,$(2)/stamps,parasitics,,\
    $(3)/final/$(1).def $(B0_PROJECT)/signoff/$(or $($(10)_ECO_CONFIG),$(1)).toml,\
    rm -rf $(2)/a0_signoff && mkdir -p $(2) && \
    cd $(B0_PROJECT) && $(SIGNOFF) run signoff/$(or $($(10)_ECO_CONFIG),$(1)).toml --only parasitics -j $(NUM_CORES) $(5) \
        --out $(2)/a0_signoff > $(2)/a0_signoff.log 2>&1 || { tail -20 $(2)/a0_signoff.log; exit 1; }; \
    test -s $(2)/a0_signoff/parasitics/SS.spef && test -s $(2)/a0_signoff/parasitics/FF.spef)

# Repairs, placement and routing on the start database, after the stage
# and with the inputs and variables that $(10)_ECO_AFTER, _INPUTS and
# _VARS give
$(call eco_stage,$(2)/stamps,eco,$($(10)_ECO_AFTER),\
    $(3)/final/$(1).odb $(B0_COMMON)/eco.tcl $(B0_PROJECT)/flow/$(1)/eco.mk \
    $(B0_PROJECT)/flow/$(1)/config.mk $(B0_PROJECT)/constraints/$(1).sdc $($(10)_ECO_INPUTS),\
    rm -rf $(2)/results $(2)/logs $(2)/reports $(2)/objects && \
    $(4) run RUN_SCRIPT=$(B0_COMMON)/eco.tcl RUN_LOG_NAME_STEM=eco \
        ECO_START_DB=$(3)/final/$(1).odb ECO_SDC=$(B0_PROJECT)/constraints/$(1).sdc \
        ECO_PARASITICS=$(2)/a0_signoff/parasitics ECO_REPORT=$(2)/eco_counts.txt \
        ECO_HOLD_ARGS="$(B0_HOLD_ARGS)" $($(10)_ECO_VARS))

# Final database, extraction and report, then the GDS merge, as at A0
$(call eco_stage,$(2)/stamps,final,eco,,\
    $(4) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report && \
    $(6) $(4) do-gds)

# Hand-off files, the abstract and each timing view in a session of its own
$(call eco_stage,$(2)/stamps,handoff,final,$(B0_COMMON)/write_views.tcl,\
    rm -rf $(2)/final && mkdir -p $(2)/final && \
    for kind in def odb gds v spef sdc; do \
        cp $(2)/results/asap7/$(1)/base/6_final.$$$$kind $(2)/final/$(1).$$$$kind || exit 1; \
    done && \
    grep -v '^set_driving_cell' $(2)/final/$(1).sdc > $(2)/final/$(1)_views.sdc && \
    for view in abstract slow typical fast; do \
        $(4) run RUN_SCRIPT=$(B0_COMMON)/write_views.tcl RUN_LOG_NAME_STEM=final_$$$$view \
            VIEW=$$$$view VIEW_DB=$(2)/final/$(1).odb VIEW_SPEF=$(2)/final/$(1).spef \
            VIEW_SDC=$(2)/final/$(1)_views.sdc VIEWS_DIR=$(2)/final || exit 1; \
    done)

# Slew and slack before and after, each mode and corner in a session of its
# own: the start with sign-off's parasitics, the ECO with its own extraction
$(call eco_stage,$(2)/stamps,timing,handoff,$(B0_COMMON)/eco_timing.tcl,\
    rm -f $(2)/timing_before.txt $(2)/timing_after.txt && \
    for mode in $(B0_MODES); do for corner in $(B0_CORNERS); do \
        spef=$(2)/a0_signoff/parasitics/SS.spef; \
        $(4) run RUN_SCRIPT=$(B0_COMMON)/eco_timing.tcl RUN_LOG_NAME_STEM=timing_before_$$$${mode}_$$$$corner \
            TIMING_MODE=$$$$mode TIMING_CORNER=$$$$corner TIMING_DB=$(3)/final/$(1).odb \
            TIMING_SDC=$(B0_PROJECT)/constraints/$(1).sdc TIMING_SPEF=$$$$spef \
            TIMING_REPORT=$(2)/timing_before.txt > /dev/null || exit 1; \
        $(4) run RUN_SCRIPT=$(B0_COMMON)/eco_timing.tcl RUN_LOG_NAME_STEM=timing_after_$$$${mode}_$$$$corner \
            TIMING_MODE=$$$$mode TIMING_CORNER=$$$$corner TIMING_DB=$(2)/final/$(1).odb \
            TIMING_SDC=$(B0_PROJECT)/constraints/$(1).sdc TIMING_SPEF=$(2)/final/$(1).spef \
            TIMING_REPORT=$(2)/timing_after.txt $($(10)_ECO_TIMING_VARS) > /dev/null || exit 1; \
    done; done && \
    cat $(2)/timing_before.txt $(2)/timing_after.txt)

# eqcheck refuses paths through links and inputs in its own folder: it
# runs in the build folder's real path, with its inputs one folder below.
# An ECO that changes the logic gives its own proof ($(10)_ECO_PROOF).
$(if $($(10)_ECO_PROOF),,$(call eco_stage,$(2)/stamps,eqcheck,handoff,$(B0_PROJECT)/tools/eco_proof.sh $(3)/final/$(1).v,\
    proof=$$$$(realpath $(2))/eqcheck && rm -rf $$$$proof && mkdir -p $$$$proof/in && \
    cp $(3)/final/$(1).v $$$$proof/in/start.v && cp $(2)/final/$(1).v $$$$proof/in/eco.v && \
    LEVEL=$(1) PROOF_DIR=$$$$proof THREADS=$(NUM_CORES) CLOCKS="$(7)" LIBS="$(8)" \
        sh $(B0_PROJECT)/tools/eco_proof.sh > $$$$proof/proof.log 2>&1 || { tail -5 $$$$proof/proof.log; exit 1; }; \
    grep Verdict $$$$proof/proof.log))

# Macros where the start had them, which [frozen] does not name alone
$(call eco_stage,$(2)/stamps,macros,handoff,$(B0_PROJECT)/checks/macro_places.py $(3)/final/$(1).def,\
    $(PYTHON) $(B0_PROJECT)/checks/macro_places.py --start $(3)/final/$(1).def --final $(2)/final/$(1).def \
        $(foreach macro,$(9),--master $(macro)))

endef

B0_CELL_LIBS := $(SLOW_CELLS)

# laypnr's hold repair: -hold_missed_only keeps nothing in hand at ends that
# already meet the margin, and -skip_cell_moves leaves every other cell where
# it stands. Without the first it sized 786 cells and added 327 buffers to
# the partition, over the 3% allowed.
B0_HOLD_ARGS := -hold_missed_only -skip_cell_moves -skip_pin_swap -skip_gate_cloning -skip_remap

iwq_part_ECO_AFTER    := parasitics
helvite_iwq_ECO_AFTER := flat

# The top's ECO times the partition's B0 views, and works to the flat hold
# slack of its own ends
helvite_iwq_ECO_INPUTS := $(B0_PART)/final/iwq_part_slow.lib $(B0_PART)/final/iwq_part_fast.lib
helvite_iwq_ECO_VARS   := ECO_FLAT_HOLD=$(B0_TOP)/flat_start

$(eval $(call eco_level,iwq_part,$(B0_PART),$(B0_PART_START),$(B0_PART_ORFS),\
    -D part_build=$(B0_PART_START),,core_clk,$(B0_CELL_LIBS) $(MACRO_LIBS),fakeregfile_128x64,iwq_part))

# The top's final DEF is written again with the keep-out's obstructions
$(eval $(call eco_level,helvite_iwq,$(B0_TOP),$(B0_TOP_START),$(B0_TOP_ORFS),\
    -D top_build=$(B0_TOP_START) -D part_views=$(B0_PART_START)/final,\
    $(B0_TOP_ORFS) run RUN_SCRIPT=$(B0_PROJECT)/flow/helvite_iwq/final_def.tcl RUN_LOG_NAME_STEM=6_final_def &&,\
    core_clk pclk,$(B0_CELL_LIBS) $(B0_PART)/final/iwq_part_slow.lib,iwq_part,helvite_iwq))

# ----------------------------------------------------------------------------
# Flat timing of the start
# ----------------------------------------------------------------------------

# Hold ends under this many ps in flat timing are listed for the top's ECO
B0_FLAT_HOLD_ENDS := 20

# The start top with the partition that it will be timed with, each mode
# and corner. The start is expected to miss hold flat, so the run's verdict
# is not taken here, but every session must have listed its hold ends.
#
# $(1) the ECO's folder, $(2) revision, $(3) the start top's folder, $(4)
# the partition's hand-off folder
define eco_flat
$(call eco_stage,$(1)/stamps,flat,parasitics,\
    $(3)/final/helvite_iwq.v $(3)/final/helvite_iwq.spef \
    $(4)/iwq_part.v $(4)/iwq_part.spef $(B0_PROJECT)/constraints/helvite_iwq.sdc \
    $(B0_PROJECT)/checks/flat_timing.py $(B0_PROJECT)/checks/flat_timing.tcl,\
    rm -rf $(1)/flat_start && mkdir -p $(1)/flat_start && \
    { SIGNOFF_REVISION=$(2) FLAT_HOLD_ENDS=$(B0_FLAT_HOLD_ENDS) $(PYTHON) $(B0_PROJECT)/checks/flat_timing.py \
        --stage routed --top-netlist $(3)/final/helvite_iwq.v \
        --top-spef $(3)/final/helvite_iwq.spef --part-netlist $(4)/iwq_part.v \
        --part-spef $(4)/iwq_part.spef --sdc $(B0_PROJECT)/constraints/helvite_iwq.sdc \
        --out $(1)/flat_start --jobs 2 > $(1)/flat_start.log 2>&1 || true; } && \
    for key in func_slow func_fast shift_slow shift_fast; do \
        test -f $(1)/flat_start/hold_ends_$$$$key.txt || { tail -5 $(1)/flat_start.log; exit 1; }; \
    done && \
    grep '^flat_hold_wns' $(1)/flat_start.log)
endef

$(eval $(call eco_flat,$(B0_TOP),B0,$(B0_TOP_START),$(B0_PART)/final))

$(B0_TOP)/stamps/flat.in: $(B0_PART)/stamps/handoff.out

# ----------------------------------------------------------------------------
# Block
# ----------------------------------------------------------------------------

# Cells added, resized and moved at each level and over the block, and the
# hold buffers' share of cell area
.PHONY: b0-counts
b0-counts: $(B0_PART)/stamps/handoff.out $(B0_TOP)/stamps/handoff.out
	$(PYTHON) $(B0_PROJECT)/checks/eco_counts.py --part $(B0_PART)/eco_counts.txt --top $(B0_TOP)/eco_counts.txt \
	    --out $(B0_OUT)/eco_counts.txt
	$(PYTHON) $(B0_PROJECT)/checks/targets.py hold --part-netlist $(B0_PART)/final/iwq_part.v \
	    --top-netlist $(B0_TOP)/final/helvite_iwq.v | tee $(B0_OUT)/hold_share.txt

# Flat timing of the B0 levels with the B0 constraints
.PHONY: b0-flat
b0-flat: $(B0_PART)/stamps/handoff.out $(B0_TOP)/stamps/handoff.out
	SIGNOFF_REVISION=B0 $(PYTHON) $(B0_PROJECT)/checks/flat_timing.py --stage routed \
	    --top-netlist $(B0_TOP)/final/helvite_iwq.v --top-spef $(B0_TOP)/final/helvite_iwq.spef \
	    --part-netlist $(B0_PART)/final/iwq_part.v --part-spef $(B0_PART)/final/iwq_part.spef \
	    --sdc $(B0_PROJECT)/constraints/helvite_iwq.sdc --out $(B0_OUT)/flat --jobs 2 \
	    | tee $(B0_OUT)/flat_timing.txt; exit $${PIPESTATUS[0]}

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The top's supply sources follow the partition's outline, as in the A0
# configuration: b0-power-sources rewrites them, the check fails on a stale
# list
.PHONY: b0-power-sources b0-power-sources-check
b0-power-sources: $(B0_PART)/stamps/handoff.out
	$(PYTHON) $(B0_PROJECT)/flow/helvite_iwq/bumps.py $(B0_PART)/final/iwq_part.lef signoff/helvite_iwq_b0.toml

b0-power-sources-check: $(B0_PART)/stamps/handoff.out
	$(PYTHON) $(B0_PROJECT)/flow/helvite_iwq/bumps.py $(B0_PART)/final/iwq_part.lef signoff/helvite_iwq_b0.toml --check

# Both B0 configurations on the B0 build, on SIGNOFF_CORES as at A0;
# B0_SIGNOFF_ARGS adds options such as --only
B0_SIGNOFF_ARGS ?=

.PHONY: b0-signoff
b0-signoff: b0-handoff b0-power-sources-check
	status=0; \
	$(SIGNOFF) run signoff/iwq_part_b0.toml -j $(SIGNOFF_CORES) -D part_build=$(B0_PART_START) -D b0_build=$(B0_PART) \
	    --out $(B0_OUT)/signoff/iwq_part $(B0_SIGNOFF_ARGS) || status=1; \
	$(SIGNOFF) run signoff/helvite_iwq_b0.toml -j $(SIGNOFF_CORES) -D top_build=$(B0_TOP_START) -D b0_build=$(B0_TOP) \
	    -D part_views=$(B0_PART)/final -D part_signoff=$(B0_OUT)/signoff/iwq_part/report.json \
	    --out $(B0_OUT)/signoff/helvite_iwq $(B0_SIGNOFF_ARGS) || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

# The own checks that follow the netlists and sign-off's figures, on the B0
# hand-off and the B0 sign-off runs: scan shift through every chain, SLVT
# share, IR split
.PHONY: b0-own-checks
b0-own-checks: b0-handoff
	$(MAKE) --no-print-directory -k checks-scan checks-slvt checks-ir \
	    CHECK_PART_FINAL=$(B0_PART)/final CHECK_TOP_FINAL=$(B0_TOP)/final CHECKS_OUT=$(B0_OUT)/checks \
	    CHECK_PART_REPORT=$(B0_OUT)/signoff/iwq_part/report.json \
	    CHECK_TOP_REPORT=$(B0_OUT)/signoff/helvite_iwq/report.json

.PHONY: iwq_part-b0 iwq_part-b0-check top-b0 top-b0-check b0-handoff b0-checks
iwq_part-b0:       $(B0_PART)/stamps/handoff.out
iwq_part-b0-check: $(B0_PART)/stamps/timing.out $(B0_PART)/stamps/eqcheck.out $(B0_PART)/stamps/macros.out
top-b0:            $(B0_TOP)/stamps/handoff.out
top-b0-check:      $(B0_TOP)/stamps/timing.out $(B0_TOP)/stamps/eqcheck.out $(B0_TOP)/stamps/macros.out
b0-handoff:        iwq_part-b0 top-b0
b0-checks:         iwq_part-b0-check top-b0-check b0-counts b0-flat b0-own-checks

# ----------------------------------------------------------------------------
# The top's A0 closing ECO, on the same stages
# ----------------------------------------------------------------------------

include $(B0_PROJECT)/tools/close.mk
include $(B0_PROJECT)/tools/c0.mk
