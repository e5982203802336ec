# ============================================================================
# top.mk    Top-level synthesis and layout through placement
# ============================================================================

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------

TOP_ROOT       ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME      ?= /opt/orfs/flow
TOP_BUILD      ?= $(TOP_ROOT)/build/helvite_iwq
TOP_ORFS       ?= $(TOP_BUILD)/orfs
TOP_RESULTS    ?= $(TOP_ORFS)/results/asap7/helvite_iwq/base
TOP_THREADS    ?= 4

TOP_RTL        ?= $(wildcard $(TOP_ROOT)/rtl/lib/*.sv $(TOP_ROOT)/rtl/top/*.sv)
TOP_SDC        ?= $(TOP_ROOT)/constraints/helvite_iwq.sdc
TOP_NETLIST    ?= $(TOP_BUILD)/synth/helvite_iwq.v

# Partition abstract, as the top's configuration reads it
PART_LEF       ?= $(TOP_ROOT)/build/iwq_part/views/iwq_part.lef

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

$(TOP_BUILD)/synth/helvite_iwq.v: $(TOP_RTL) $(TOP_SDC) $(TOP_ROOT)/tools/synth.tcl
	mkdir -p $(@D)
	gatesyn $(TOP_ROOT)/tools/synth.tcl helvite_iwq $(TOP_SDC) $(@D) $(TOP_THREADS) \
	    > $(@D)/gatesyn.log 2>&1

.PHONY: top-synth
top-synth: $(TOP_NETLIST)

# ----------------------------------------------------------------------------
# Layout through placement
# ----------------------------------------------------------------------------

# The flow starts from the netlist; -o keeps make from running its own synthesis
TOP_CONFIG     ?= $(TOP_ROOT)/flow/helvite_iwq/config.mk
TOP_ORFS_MAKE   = $(MAKE) -f $(FLOW_HOME)/Makefile \
                    DESIGN_CONFIG=$(TOP_CONFIG) \
                    WORK_HOME=$(TOP_ORFS) FLOW_HOME=$(FLOW_HOME) \
                    OPENROAD_EXE=/usr/local/bin/laypnr NUM_CORES=$(TOP_THREADS) \
                    SDC_FILE=$(TOP_SDC) VERILOG_FILES=$(TOP_NETLIST) \
                    -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc

# Under -o the flow no longer compares dates with the netlist, so a new
# netlist also removes the flow's own database made from the old one
$(TOP_RESULTS)/1_2_yosys.v: $(TOP_NETLIST) $(TOP_SDC)
	mkdir -p $(@D)
	cp $(TOP_NETLIST) $@
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	rm -f $(TOP_RESULTS)/1_synth.odb $(TOP_RESULTS)/1_synth.sdc

.PHONY: top-floorplan top-place top-place-repair top-place-def top-clean-place
top-floorplan: $(TOP_RESULTS)/1_2_yosys.v
	$(TOP_ORFS_MAKE) floorplan

top-place: $(TOP_RESULTS)/1_2_yosys.v
	$(TOP_ORFS_MAKE) place

top-place-repair: top-place
	$(TOP_ORFS_MAKE) place_repair_timing

# DEF of the repaired placement, for the picture and the floorplan check
TOP_PLACED_DEF := $(TOP_RESULTS)/3_6_place_repair_timing.odb.def
top-place-def: top-place-repair
	$(TOP_ORFS_MAKE) 3_6_place_repair_timing.odb.def

.PHONY: top-place-check top-place-picture top-keepout-route
top-place-check: top-place-def
	python3 $(TOP_ROOT)/flow/common/check_floorplan_top.py $(TOP_PLACED_DEF) $(PART_LEF) \
	    $(TOP_ROOT)/flow/helvite_iwq/config.mk

# The router draws no picture; openroad reads the DEF
TOP_PLATFORM   := $(FLOW_HOME)/platforms/asap7
top-place-picture: top-place-def
	TECH_LEF=$(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	SC_LEF=$(TOP_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	ADDITIONAL_LEFS="$(TOP_PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(TOP_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PART_LEF)" \
	DEF_FILE=$(TOP_PLACED_DEF) PICTURE=$(TOP_BUILD)/place_full.png QT_QPA_PLATFORM=offscreen \
	    openroad -exit $(TOP_ROOT)/flow/helvite_iwq/place_picture.tcl > $(TOP_BUILD)/place_picture.log 2>&1
	convert $(TOP_BUILD)/place_full.png -resize 1400x $(TOP_BUILD)/place.png

# Global route of the placement, with the cut through the keep-out
top-keepout-route: top-place-repair
	cd $(TOP_BUILD) && ODB_FILE=$(TOP_RESULTS)/3_6_place_repair_timing.odb REPORT_DIR=$(TOP_BUILD) \
	    laypnr -threads $(TOP_THREADS) -exit $(TOP_ROOT)/flow/helvite_iwq/keepout_congestion.tcl \
	    > $(TOP_BUILD)/keepout_route.log 2>&1
	grep "GRT-0096" -A12 $(TOP_BUILD)/keepout_route.log
	grep "FLW-093" $(TOP_BUILD)/keepout_route.log

top-clean-place:
	$(TOP_ORFS_MAKE) clean_place
