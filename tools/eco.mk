# Synthesis of the step count ECO: the copied synthesis script finds the
# patched sources and constraints from its own place under build/eco.

ECO_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ECO_SYNTH_DIR = $(ECO_PROJECT)/build/eco/step_count/synth

.PHONY: eco-synth
eco-synth: $(ECO_SYNTH_DIR)/tororo_smc.v

$(ECO_SYNTH_DIR)/tororo_smc.v: $(ECO_PROJECT)/build/eco/step_count/src/applied
	rm -f $@
	mkdir -p $(ECO_SYNTH_DIR)
	cd $(ECO_PROJECT)/build/eco/step_count/src && gatesyn tools/synth.tcl tororo_smc $(ECO_SYNTH_DIR) \
		> $(ECO_SYNTH_DIR).log 2>&1 || { tail -20 $(ECO_SYNTH_DIR).log; exit 1; }
	grep -E 'FLOW-040|FLOW-046' $(ECO_SYNTH_DIR).log

# Layout of the step count ECO: laypnr runs the steps of flow/eco/step_count
# on the routed top of the release, each from the database of the one
# before, and the flow's final stage writes the final files of the ECO's
# own variant.

include $(ECO_PROJECT)/flow/eco/step_count/settings.mk

ECO_DIR = $(ECO_PROJECT)/build/eco/step_count
ECO_DB = $(ECO_DIR)/layout
ECO_SCRIPTS = $(ECO_PROJECT)/flow/eco/step_count
ECO_FINAL = $(ECO_DIR)/final
ECO_FLOW_WORK = $(ECO_DIR)/flow
ECO_FLOW_RESULTS = $(ECO_FLOW_WORK)/results/ihp-sg13g2/tororo_smc/step_count
ECO_LIBERTY = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
ECO_THREADS = 4

ECO_RELEASE_INPUTS = $(TOP_FINAL)/tororo_smc.def $(TOP_FINAL)/tororo_smc.v
ECO_LAYPNR = env PROJECT_DIR=$(ECO_PROJECT) ECO_WORK=$(ECO_DIR) \
    ECO_START_DB=$(TOP_RESULTS)/6_final.odb ECO_CONE=$(ECO_DIR)/cone.tsv \
    ECO_SDC=$(TOP_RESULTS)/6_1_fill.sdc ECO_START_SPEF=$(TOP_RESULTS)/6_final.spef \
    ECO_FLOW_RESULTS=$(ECO_FLOW_RESULTS) \
    ENGINE_LIB_SLOW=$(ENGINE_SLOW_LIB) ENGINE_LIB_FAST=$(ENGINE_FAST_LIB) \
    ECO_TOOL_SETTINGS=$(ECO_PROJECT)/tools/eco_layout_settings.tcl \
    /usr/local/bin/laypnr -threads $(ECO_THREADS) -exit

.PHONY: eco-layout

# One database a step; $(call eco_step,SCRIPT) runs a step's script
define eco_step
	mkdir -p $(ECO_DB)
	$(ECO_LAYPNR) $(ECO_SCRIPTS)/$(1).tcl > $(ECO_DB)/$(1).log 2>&1 || { tail -20 $(ECO_DB)/$(1).log; exit 1; }
	grep -h 'ECO-' $(ECO_DB)/$(1).log | grep -v -e 'ECO-0034' -e 'ECO-0036' || true
endef

ECO_COMMON = $(ECO_SCRIPTS)/common.tcl $(ECO_SCRIPTS)/settings.mk $(ECO_PROJECT)/flow/common/scan_cells.tcl

$(ECO_DB)/1_cone.odb: $(ECO_DIR)/cone.tsv $(ECO_SCRIPTS)/cone.tcl $(ECO_COMMON)
	$(call eco_step,cone)

$(ECO_DB)/2_place.odb: $(ECO_DB)/1_cone.odb $(ECO_SCRIPTS)/place.tcl
	$(call eco_step,place)

$(ECO_DB)/3_clock.odb: $(ECO_DB)/2_place.odb $(ECO_SCRIPTS)/clock_scan.tcl
	$(call eco_step,clock_scan)

$(ECO_DB)/4_route.odb: $(ECO_DB)/3_clock.odb $(ECO_SCRIPTS)/route.tcl $(ECO_PROJECT)/flow/top/fastroute.tcl
	$(call eco_step,route)

$(ECO_DB)/5_repair.odb: $(ECO_DB)/4_route.odb $(ECO_SCRIPTS)/repair.tcl $(ECO_PROJECT)/tools/eco_layout_settings.tcl
	$(call eco_step,repair)

$(ECO_FLOW_RESULTS)/6_1_fill.odb: $(ECO_DB)/5_repair.odb $(ECO_SCRIPTS)/final.tcl
	mkdir -p $(ECO_FLOW_RESULTS)
	$(call eco_step,final)

# The flow's final stage on the ECO's own variant: report, DEF, netlist,
# SPEF and the GDS merged with the engine's
ECO_FLOW = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(ECO_FLOW_WORK) \
    FLOW_VARIANT=step_count OPENROAD_EXE=/usr/local/bin/laypnr NUM_CORES=$(ECO_THREADS) \
    ENGINE_LEF=$(ENGINE_LEF) ENGINE_SLOW_LIB=$(ENGINE_SLOW_LIB) ENGINE_FAST_LIB=$(ENGINE_FAST_LIB) \
    ENGINE_GDS=$(ENGINE_GDS)

$(ECO_FLOW_RESULTS)/6_final.def: $(ECO_FLOW_RESULTS)/6_1_fill.odb
	$(ECO_FLOW) do-6_report

$(ECO_FLOW_RESULTS)/6_final.gds: $(ECO_FLOW_RESULTS)/6_final.def $(wildcard $(ENGINE_GDS))
	$(ECO_FLOW) do-gds

# Clock arrivals of the new registers against the anchor's, one corner a
# session
$(ECO_DIR)/clock_arrivals_%.txt: $(ECO_FLOW_RESULTS)/6_final.def $(ECO_SCRIPTS)/clock_check.tcl
	env ECO_CORNER=$* ECO_FINAL_DB=$(ECO_FLOW_RESULTS)/6_final.odb ECO_FINAL_SPEF=$(ECO_FLOW_RESULTS)/6_final.spef \
	    $(ECO_LAYPNR) $(ECO_SCRIPTS)/clock_check.tcl > $(ECO_DB)/clock_check_$*.log 2>&1 \
	    || { rm -f $@; tail -20 $(ECO_DB)/clock_check_$*.log; exit 1; }
	grep -h 'ECO-' $(ECO_DB)/clock_check_$*.log

ECO_FINAL_FILES = $(addprefix $(ECO_FINAL)/tororo_smc., def v spef odb gds) $(ECO_FINAL)/removed_cells.txt

$(addprefix $(ECO_FINAL)/tororo_smc., def v spef odb): $(ECO_FINAL)/tororo_smc.%: $(ECO_FLOW_RESULTS)/6_final.def
	mkdir -p $(ECO_FINAL)
	cp $(ECO_FLOW_RESULTS)/6_final.$* $@

$(ECO_FINAL)/tororo_smc.gds: $(ECO_FLOW_RESULTS)/6_final.gds
	mkdir -p $(ECO_FINAL)
	cp $< $@

$(ECO_FINAL)/removed_cells.txt: $(ECO_FLOW_RESULTS)/6_1_fill.odb
	mkdir -p $(ECO_FINAL)
	cp $(ECO_DIR)/removed_cells.txt $@

eco-layout: $(ECO_FINAL_FILES) $(ECO_DIR)/clock_arrivals_slow.txt $(ECO_DIR)/clock_arrivals_fast.txt
