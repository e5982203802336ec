# ============================================================================
# c0.mk    C0 functional ECO of both levels, in gatesyn, laypnr and eqcheck
# ============================================================================

# ----------------------------------------------------------------------------
# Inputs and folders
# ----------------------------------------------------------------------------

# C0 starts from the B0 hand-off of each level. The released RTL and bench
# stay as they are: the patches in eco/ are applied to a copy in src/.
C0_BUILD ?= $(BUILD)/c0

C0_OUT  := $(abspath $(C0_BUILD))
C0_SRC  := $(C0_OUT)/src
C0_PART := $(C0_OUT)/iwq_part
C0_TOP  := $(C0_OUT)/helvite_iwq

C0_RTL_PATCH   := $(B0_PROJECT)/eco/c0_rtl.patch
C0_BENCH_PATCH := $(B0_PROJECT)/eco/c0_tb.patch

C0_PART_RTL = $(sort $(wildcard $(C0_SRC)/rtl/lib/*.sv)) $(sort $(wildcard $(C0_SRC)/rtl/part/*.sv))
C0_TOP_RTL  = $(C0_PART_RTL) $(sort $(wildcard $(C0_SRC)/rtl/top/*.sv))

C0_PART_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(B0_PROJECT)/flow/iwq_part/eco.mk WORK_HOME=$(C0_PART) FLOW_HOME=$(FLOW_HOME) \
    OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(NUM_CORES) SIGNOFF_REVISION=C0 \
    SDC_FILE=$(B0_PROJECT)/constraints/iwq_part.sdc CONSTRAINTS_SDC=$(B0_PROJECT)/constraints/iwq_part.sdc

C0_TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(B0_PROJECT)/flow/helvite_iwq/eco.mk WORK_HOME=$(C0_TOP) FLOW_HOME=$(FLOW_HOME) \
    OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(NUM_CORES) SIGNOFF_REVISION=C0 \
    SDC_FILE=$(B0_PROJECT)/constraints/helvite_iwq.sdc CONSTRAINTS_SDC=$(B0_PROJECT)/constraints/helvite_iwq.sdc \
    VERILOG_FILES=$(B0_TOP)/final/helvite_iwq.v PARTITION_VIEWS=$(C0_PART)/final

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------

# patch refuses any fuzz, so a patch that no longer fits the released
# files stops here
$(eval $(call eco_stage,$(C0_OUT)/stamps,rtl,,$(IWQ_PART_RTL) $(TOP_RTL) $(C0_RTL_PATCH),\
    rm -rf $(C0_SRC)/rtl && mkdir -p $(C0_SRC) && cp -r $(B0_PROJECT)/rtl $(C0_SRC)/ && \
    cd $(C0_SRC) && patch -p1 --fuzz=0 --no-backup-if-mismatch < $(C0_RTL_PATCH)))

$(eval $(call eco_stage,$(C0_OUT)/stamps,bench,,$(wildcard $(B0_PROJECT)/tb/*.sv) $(C0_BENCH_PATCH),\
    rm -rf $(C0_SRC)/tb && mkdir -p $(C0_SRC) && cp -r $(B0_PROJECT)/tb $(C0_SRC)/ && \
    cd $(C0_SRC) && patch -p1 --fuzz=0 --no-backup-if-mismatch < $(C0_BENCH_PATCH)))

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------

# $(1) level, $(2) its C0 folder
define c0_synth
$(call eco_stage,$(2)/stamps,synth,,$(C0_OUT)/stamps/rtl.out $(B0_PROJECT)/tools/synth.tcl \
    $(B0_PROJECT)/constraints/$(1).sdc,\
    rm -rf $(2)/synth && mkdir -p $(2)/synth && cd $(B0_PROJECT) && \
    $(GATESYN) tools/synth.tcl $(1) constraints/$(1).sdc $(2)/synth $(NUM_CORES) $(C0_SRC) \
        > $(2)/synth/synth.log 2>&1 || { tail -20 $(2)/synth/synth.log; exit 1; })
endef

$(eval $(call c0_synth,iwq_part,$(C0_PART)))
$(eval $(call c0_synth,helvite_iwq,$(C0_TOP)))

$(C0_PART)/stamps/synth.in $(C0_TOP)/stamps/synth.in: $(C0_OUT)/stamps/rtl.out

# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------

# The changed cone of the record macros' read enable, as edits of the B0
# database. Cells are copied only where no B0 net gives the same function.
$(eval $(call eco_stage,$(C0_PART)/stamps,patch,parasitics,\
    $(B0_PART)/final/iwq_part.v $(C0_PART)/synth/iwq_part.v \
    $(B0_PROJECT)/flow/common/functional_patch.py $(B0_PROJECT)/checks/netlist.py,\
    $(PYTHON) $(B0_PROJECT)/flow/common/functional_patch.py --start $(B0_PART)/final/iwq_part.v \
        --patched $(C0_PART)/synth/iwq_part.v --top iwq_part \
        --pin u_record_hdr.u_macro/ren_in --pin u_record_be.u_macro/ren_in \
        --lib-dir $(ASAP7_LIB) --prefix c0_patch --tcl $(C0_PART)/patch.tcl | tee $(C0_PART)/patch.log))

$(C0_PART)/stamps/patch.in: $(C0_PART)/stamps/synth.out $(B0_PART)/stamps/handoff.out

# Sixteen spare groups: four in the ingress band, two beside each record
# macro, four in the entry array and four among the commit staging
# registers
C0_PART_SPARES := {ingress 4 u_ingress.*} \
                  {record_hdr 2 macro=u_record_hdr.u_macro} \
                  {record_be 2 macro=u_record_be.u_macro} \
                  {entry 4 u_snoop_match.*} \
                  {staging 4 u_commit.stage_*,u_commit.record_*,u_commit.cmt_*}

iwq_part_c0_ECO_CONFIG := iwq_part_b0
iwq_part_c0_ECO_AFTER  := patch
iwq_part_c0_ECO_PROOF  := own
iwq_part_c0_ECO_INPUTS := $(C0_PART)/patch.tcl $(B0_PROJECT)/flow/common/eco_edits.tcl
iwq_part_c0_ECO_VARS   := ECO_PATCH_TCL=$(C0_PART)/patch.tcl ECO_SPARE_REGIONS='$(C0_PART_SPARES)'

# The new read-enable path, whose slack, transition and driver are reported
iwq_part_c0_ECO_TIMING_VARS := TIMING_PINS='u_record_hdr.u_macro/ren_in u_record_be.u_macro/ren_in'

$(eval $(call eco_level,iwq_part,$(C0_PART),$(B0_PART),$(C0_PART_ORFS),\
    -D part_build=$(B0_PART_START) -D b0_build=$(B0_PART),,core_clk,,fakeregfile_128x64,iwq_part_c0))

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

# Thirty-two spare groups: four beside each stop, among the half of its
# registers that lies nearest together, three beside each pair arbiter,
# one each beside the snoop arbiter and merge, two in the APB block
C0_TOP_SPARES := {stop0 4 u_stop_0.* core} {stop1 4 u_stop_1.* core} \
                 {stop2 4 u_stop_2.* core} {stop3 4 u_stop_3.* core} \
                 {pair0 3 g_pair?0?.*} {pair1 3 g_pair?1?.*} {pair2 3 g_pair?2?.*} {pair3 3 g_pair?3?.*} \
                 {snoop_arb 1 u_snoop_arb.*} {snoop_merge 1 u_snoop_merge.*} {apb 2 u_apb_regs.*}

helvite_iwq_c0_ECO_CONFIG := helvite_iwq_b0
helvite_iwq_c0_ECO_AFTER  := flat
helvite_iwq_c0_ECO_PROOF  := own
helvite_iwq_c0_ECO_INPUTS := $(C0_PART)/final/iwq_part_slow.lib $(C0_PART)/final/iwq_part_fast.lib \
                             $(B0_PROJECT)/flow/common/eco_edits.tcl
helvite_iwq_c0_ECO_VARS   := ECO_FLAT_HOLD=$(C0_TOP)/flat_start ECO_SPARE_REGIONS='$(C0_TOP_SPARES)'

$(eval $(call eco_level,helvite_iwq,$(C0_TOP),$(B0_TOP),$(C0_TOP_ORFS),\
    -D top_build=$(B0_TOP_START) -D b0_build=$(B0_TOP) -D part_views=$(B0_PART)/final,\
    $(C0_TOP_ORFS) run RUN_SCRIPT=$(B0_PROJECT)/flow/helvite_iwq/final_def.tcl RUN_LOG_NAME_STEM=6_final_def &&,\
    core_clk pclk,,iwq_part,helvite_iwq_c0))

$(eval $(call eco_flat,$(C0_TOP),C0,$(B0_TOP),$(C0_PART)/final))

$(C0_TOP)/stamps/parasitics.in: $(B0_TOP)/stamps/handoff.out
$(C0_TOP)/stamps/flat.in: $(B0_TOP)/stamps/handoff.out $(C0_PART)/stamps/handoff.out

# ----------------------------------------------------------------------------
# Equivalence with the patched RTL
# ----------------------------------------------------------------------------

# eqcheck runs in the build folder's real path, with its inputs one folder
# below. The proved copy of the netlist is written from the final database
# without the spare cells and the scan outputs. $(1) level, $(2) C0 folder,
# $(3) RTL, $(4) clocks, $(5) black boxes, $(6) libraries, $(7) its flow
# make call
define c0_proof
$(call eco_stage,$(2)/stamps,eqcheck,handoff,$(B0_PROJECT)/tools/c0_proof.sh $(2)/stamps/synth.out \
    $(B0_PROJECT)/flow/common/write_proof_netlist.tcl,\
    proof=$$$$(realpath $(2))/eqcheck && rm -rf $$$$proof && mkdir -p $$$$proof/in && \
    $(7) run RUN_SCRIPT=$(B0_PROJECT)/flow/common/write_proof_netlist.tcl RUN_LOG_NAME_STEM=proof_netlist \
        PROOF_DB=$(2)/final/$(1).odb PROOF_NETLIST=$$$$proof/in/net.v > $$$$proof/netlist.log 2>&1 && \
    grep -h 'Spare cells left out' $$$$proof/netlist.log && \
    LEVEL=$(1) PROOF_DIR=$$$$proof STAGES=$(2)/synth/stages THREADS=$(NUM_CORES) CLOCKS="$(4)" \
        BLACKBOX="$(5)" LIBS="$(6)" RTL="$(3)" \
        sh $(B0_PROJECT)/tools/c0_proof.sh > $$$$proof/proof.log 2>&1 || { tail -5 $$$$proof/proof.log; exit 1; }; \
    grep -h Verdict $$$$proof/proof.log)
endef

$(C0_PART)/stamps/eqcheck.in: $(C0_PART)/stamps/synth.out
$(C0_TOP)/stamps/eqcheck.in: $(C0_TOP)/stamps/synth.out

$(eval $(call c0_proof,iwq_part,$(C0_PART),$$(C0_PART_RTL),core_clk,,$(B0_CELL_LIBS) $(MACRO_LIBS),$(C0_PART_ORFS)))
$(eval $(call c0_proof,helvite_iwq,$(C0_TOP),$$(C0_TOP_RTL),core_clk pclk,iwq_part,$(B0_CELL_LIBS),$(C0_TOP_ORFS)))

# ----------------------------------------------------------------------------
# Block
# ----------------------------------------------------------------------------

.PHONY: c0-counts
c0-counts: $(C0_PART)/stamps/handoff.out $(C0_TOP)/stamps/handoff.out
	$(PYTHON) $(B0_PROJECT)/checks/eco_counts.py --part $(C0_PART)/eco_counts.txt --top $(C0_TOP)/eco_counts.txt \
	    --out $(C0_OUT)/eco_counts.txt
	$(PYTHON) $(B0_PROJECT)/checks/targets.py hold --part-netlist $(C0_PART)/final/iwq_part.v \
	    --top-netlist $(C0_TOP)/final/helvite_iwq.v | tee $(C0_OUT)/hold_share.txt

# Spare groups by region and type, each with its inputs on its tie cell
# and its outputs open
.PHONY: c0-spares
c0-spares: $(C0_PART)/stamps/handoff.out $(C0_TOP)/stamps/handoff.out
	@mkdir -p $(C0_OUT)/checks
	$(PYTHON) $(B0_PROJECT)/checks/spares.py --def-file $(C0_PART)/final/iwq_part.def --groups 16 \
	    | tee $(C0_OUT)/checks/spares_iwq_part.txt; exit $${PIPESTATUS[0]}
	$(PYTHON) $(B0_PROJECT)/checks/spares.py --def-file $(C0_TOP)/final/helvite_iwq.def --groups 32 \
	    | tee $(C0_OUT)/checks/spares_helvite_iwq.txt; exit $${PIPESTATUS[0]}

# Pictures of both C0 layouts with the spare cells marked, from the
# hand-off GDS and DEF (KLayout's Python module)
C0_PICTURE_PYTHON ?= $(or $(PYTHON_EXE),python3)
C0_PICTURE_LEFS = $(foreach vt,R L SL,--lef $(TOP_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    --lef $(TOP_PLATFORM)/lef/fakeregfile_128x64.lef

$(C0_PART)/spares.png: $(C0_PART)/stamps/handoff.out $(B0_PROJECT)/flow/common/spare_picture.py
	$(C0_PICTURE_PYTHON) $(B0_PROJECT)/flow/common/spare_picture.py --gds $(C0_PART)/final/iwq_part.gds \
	    --def $(C0_PART)/final/iwq_part.def $(C0_PICTURE_LEFS) --png $@

$(C0_TOP)/spares.png: $(C0_PART)/stamps/handoff.out $(C0_TOP)/stamps/handoff.out \
    $(B0_PROJECT)/flow/common/spare_picture.py
	$(C0_PICTURE_PYTHON) $(B0_PROJECT)/flow/common/spare_picture.py --gds $(C0_TOP)/final/helvite_iwq.gds \
	    --def $(C0_TOP)/final/helvite_iwq.def --part-def $(C0_PART)/final/iwq_part.def \
	    $(C0_PICTURE_LEFS) --lef $(C0_PART)/final/iwq_part.lef --png $@

.PHONY: c0-pictures
c0-pictures: $(C0_PART)/spares.png $(C0_TOP)/spares.png

.PHONY: c0-flat
c0-flat: $(C0_PART)/stamps/handoff.out $(C0_TOP)/stamps/handoff.out
	SIGNOFF_REVISION=C0 $(PYTHON) $(B0_PROJECT)/checks/flat_timing.py --stage routed \
	    --top-netlist $(C0_TOP)/final/helvite_iwq.v --top-spef $(C0_TOP)/final/helvite_iwq.spef \
	    --part-netlist $(C0_PART)/final/iwq_part.v --part-spef $(C0_PART)/final/iwq_part.spef \
	    --sdc $(B0_PROJECT)/constraints/helvite_iwq.sdc --out $(C0_OUT)/flat --jobs 2 \
	    | tee $(C0_OUT)/flat_timing.txt; exit $${PIPESTATUS[0]}

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

.PHONY: c0-power-sources c0-power-sources-check
c0-power-sources: $(C0_PART)/stamps/handoff.out
	$(PYTHON) $(B0_PROJECT)/flow/helvite_iwq/bumps.py $(C0_PART)/final/iwq_part.lef signoff/helvite_iwq_c0.toml

c0-power-sources-check: $(C0_PART)/stamps/handoff.out
	$(PYTHON) $(B0_PROJECT)/flow/helvite_iwq/bumps.py $(C0_PART)/final/iwq_part.lef signoff/helvite_iwq_c0.toml --check

C0_SIGNOFF_ARGS ?=

# The C0 testbench on the released RTL: its exact read count must fail the
# workload run, and every other run must still pass
.PHONY: c0-bench-released
c0-bench-released: c0-sources
	@mkdir -p $(C0_OUT)
	@$(SIGNOFF) run signoff/iwq_part_c0.toml --only design,bench -j $(SIGNOFF_CORES) \
	    -D c0_design=designs/iwq_part_c0_released_rtl.json --out $(C0_OUT)/bench_released \
	    > $(C0_OUT)/bench_released.log 2>&1 && { echo "FAIL  C0 bench on the released RTL: it passed"; exit 1; }; \
	runs=$(C0_OUT)/bench_released/bench; \
	grep -h 'made [0-9]* reads for the [0-9]* lines of port' "$$runs/run.test=workload.log" | head -1 \
	    || { echo "FAIL  C0 bench on the released RTL: no read count failed the workload run"; exit 1; }; \
	for log in "$$runs"/run.test=*.log; do \
	    case "$$log" in *=workload.log) continue;; esac; \
	    grep -q '^BENCH PASS' "$$log" && ! grep -q 'BENCH FAIL' "$$log" \
	        || { echo "FAIL  C0 bench on the released RTL: $$log did not pass"; exit 1; }; \
	done; \
	echo "PASS  C0 bench on the released RTL: the workload run fails the exact read count, the others pass"

.PHONY: c0-signoff
c0-signoff: c0-handoff c0-power-sources-check
	status=0; \
	$(SIGNOFF) run signoff/iwq_part_c0.toml -j $(SIGNOFF_CORES) -D b0_build=$(B0_PART) -D c0_build=$(C0_PART) \
	    --out $(C0_OUT)/signoff/iwq_part $(C0_SIGNOFF_ARGS) || status=1; \
	$(SIGNOFF) run signoff/helvite_iwq_c0.toml -j $(SIGNOFF_CORES) -D b0_build=$(B0_TOP) -D c0_build=$(C0_TOP) \
	    -D part_views=$(C0_PART)/final -D part_signoff=$(C0_OUT)/signoff/iwq_part/report.json \
	    --out $(C0_OUT)/signoff/helvite_iwq $(C0_SIGNOFF_ARGS) || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------

# On the C0 hand-off and sign-off runs, with the patched RTL where a check
# reads RTL: scan shift through every chain, SLVT share, IR split, the
# four-state reset check, the snoop latency and the partition's
# utilization, spare cells counted
.PHONY: c0-own-checks
c0-own-checks: c0-handoff
	$(MAKE) --no-print-directory -k checks-scan checks-slvt checks-ir checks-reset checks-snoop checks-utilization \
	    CHECK_PART_FINAL=$(C0_PART)/final CHECK_TOP_FINAL=$(C0_TOP)/final CHECKS_OUT=$(C0_OUT)/checks \
	    CHECK_PART_REPORT=$(C0_OUT)/signoff/iwq_part/report.json \
	    CHECK_TOP_REPORT=$(C0_OUT)/signoff/helvite_iwq/report.json \
	    CHECK_PART_RTL="$(C0_PART_RTL)" CHECK_TOP_RTL="$(C0_TOP_RTL)"

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: c0-sources iwq_part-c0 iwq_part-c0-check top-c0 top-c0-check c0-handoff c0-checks
c0-sources:        $(C0_OUT)/stamps/rtl.out $(C0_OUT)/stamps/bench.out
iwq_part-c0:       $(C0_PART)/stamps/handoff.out
iwq_part-c0-check: $(C0_PART)/stamps/timing.out $(C0_PART)/stamps/eqcheck.out $(C0_PART)/stamps/macros.out
top-c0:            $(C0_TOP)/stamps/handoff.out
top-c0-check:      $(C0_TOP)/stamps/timing.out $(C0_TOP)/stamps/eqcheck.out $(C0_TOP)/stamps/macros.out
c0-handoff:        c0-sources iwq_part-c0 top-c0 $(C0_PART)/stamps/synth.out $(C0_TOP)/stamps/synth.out
c0-checks:         iwq_part-c0-check top-c0-check c0-counts c0-spares c0-flat c0-own-checks c0-bench-released
