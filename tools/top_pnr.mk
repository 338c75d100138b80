# Top level layout: laypnr runs the OpenROAD flow scripts on the synthesized
# netlist, with the hooks in flow/top.

TOP_MAKEFILE := $(lastword $(MAKEFILE_LIST))
TOP_PROJECT := $(abspath $(dir $(TOP_MAKEFILE))/..)
TOP_WORK ?= $(TOP_PROJECT)/build/top/flow
TOP_CONFIG := $(TOP_PROJECT)/flow/top/config.mk
TOP_RESULTS = $(TOP_WORK)/results/ihp-sg13g2/tororo_smc/base

# A run repeats exactly only at the thread count it was made with, and
# another layout run shares the machine, so the count is pinned.
TOP_THREADS = 6

# Synthesized top (smc_engine kept as a black box) and the placed engine's
# abstract, as the engine's own make include writes it
TOP_NETLIST ?= $(TOP_PROJECT)/build/synth/tororo_smc/tororo_smc.v
TOP_ENGINE_ABSTRACT ?= $(TOP_PROJECT)/build/engine/abstract
ENGINE_LEF ?= $(TOP_ENGINE_ABSTRACT)/smc_engine.lef
ENGINE_SLOW_LIB ?= $(TOP_ENGINE_ABSTRACT)/smc_engine_slow.lib
ENGINE_FAST_LIB ?= $(TOP_ENGINE_ABSTRACT)/smc_engine_fast.lib
ENGINE_GDS ?= $(TOP_PROJECT)/build/engine/final/smc_engine.gds

TOP_FLOW = $(MAKE) -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(TOP_CONFIG) \
    WORK_HOME=$(TOP_WORK) \
    OPENROAD_EXE=/usr/local/bin/laypnr \
    NUM_CORES=$(TOP_THREADS) \
    SYNTH_NETLIST_FILES=$(TOP_NETLIST) \
    ENGINE_LEF=$(ENGINE_LEF) \
    ENGINE_SLOW_LIB=$(ENGINE_SLOW_LIB) \
    ENGINE_FAST_LIB=$(ENGINE_FAST_LIB) \
    ENGINE_GDS=$(ENGINE_GDS) \
    PRE_FLOORPLAN_TCL=$(TOP_PROJECT)/tools/top_pnr_settings.tcl \
    TOP_TOOL_SETTINGS=$(TOP_PROJECT)/tools/top_pnr_settings.tcl \
    PRE_CTS_TCL=$(TOP_PROJECT)/flow/top/pre_cts.tcl \
    PRE_GLOBAL_ROUTE_TCL=$(TOP_PROJECT)/tools/top_grt_hook.tcl

# The netlist is taken as given, so later calls must not redo the copy
TOP_KEEP_SYNTH = -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc

.PHONY: top-synth top-floorplan top-place top-def top-report top-ir top-picture \
    top-replace top-refloorplan top-check top-place-checks \
    top-cts top-grt top-route top-final top-final-picture top-spares top-spare-views \
    top-spares-negative

top-synth: $(TOP_NETLIST) $(ENGINE_LEF) $(ENGINE_SLOW_LIB) $(ENGINE_FAST_LIB)
	$(TOP_FLOW) synth

$(ENGINE_LEF) $(ENGINE_SLOW_LIB) $(ENGINE_FAST_LIB):
	@echo "top: $@ is missing; the engine's abstract target writes it" && exit 1

top-floorplan: top-synth
	$(TOP_FLOW) $(TOP_KEEP_SYNTH) floorplan
	$(MAKE) -f $(TOP_MAKEFILE) top-def TOP_STAGES=2_floorplan

top-place: top-floorplan
	$(TOP_FLOW) $(TOP_KEEP_SYNTH) place
	$(MAKE) -f $(TOP_MAKEFILE) top-def TOP_STAGES="2_floorplan 3_place"

# DEF beside each stage's database, for pictures and checks in other tools
TOP_STAGES ?= 2_floorplan 3_place
top-def:
	for stage in $(TOP_STAGES); do \
	    echo "read_db $(TOP_RESULTS)/$$stage.odb; write_def $(TOP_RESULTS)/$$stage.def" \
	        > $(TOP_RESULTS)/write_$$stage.tcl; \
	    /usr/local/bin/laypnr -threads $(TOP_THREADS) -exit $(TOP_RESULTS)/write_$$stage.tcl || exit 1; \
	done

TOP_REPORTS = $(TOP_WORK)/reports/ihp-sg13g2/tororo_smc/base

# Slow-corner timing and congestion of the placed top
top-report:
	env RESULTS=$(TOP_RESULTS) REPORTS=$(TOP_REPORTS) \
	    TOP_FLOW_DIR=$(TOP_PROJECT)/flow/top ENGINE_SLOW_LIB=$(ENGINE_SLOW_LIB) \
	    /usr/local/bin/laypnr -threads $(TOP_THREADS) -exit $(TOP_PROJECT)/flow/top/report_place.tcl \
	    > $(TOP_REPORTS)/place_report.log 2>&1; \
	    status=$$?; cat $(TOP_REPORTS)/place_report.log; exit $$status

# Static IR estimate of the placed grid; each engine draws ENGINE_MW, the
# engine floorplan document's design figure
ENGINE_MW ?= 32
top-ir:
	mkdir -p $(TOP_REPORTS)
	env RESULTS=$(TOP_RESULTS) REPORTS=$(TOP_REPORTS) ENGINE_MW=$(ENGINE_MW) \
	    ENGINE_SLOW_LIB=$(ENGINE_SLOW_LIB) \
	    /usr/local/bin/laypnr -threads $(TOP_THREADS) -exit $(TOP_PROJECT)/flow/top/ir_estimate.tcl \
	    > $(TOP_REPORTS)/ir_estimate.log 2>&1; \
	    status=$$?; grep -E "Net  |Worstcase IR|Percentage|Maximum current" $(TOP_REPORTS)/ir_estimate.log; exit $$status

# Picture of the placed top, drawn by openroad from the DEF
top-picture:
	env QT_QPA_PLATFORM=offscreen DEF=$(TOP_RESULTS)/3_place.def PNG=$(TOP_WORK)/tororo_smc_place.png \
	    ENGINE_LEF=$(ENGINE_LEF) openroad -exit $(TOP_PROJECT)/flow/top/picture.tcl

# Placement again on the saved floorplan, after a change to placement alone
top-replace:
	$(TOP_FLOW) $(TOP_KEEP_SYNTH) clean_place
	$(MAKE) -f $(TOP_MAKEFILE) top-place

# Floorplan, grid and placement again, after a change to the floorplan or grid
top-refloorplan:
	$(TOP_FLOW) $(TOP_KEEP_SYNTH) clean_floorplan clean_place
	$(MAKE) -f $(TOP_MAKEFILE) top-place

# Floorplan and scan targets of the placed top; ENGINE_CHAIN_LENGTH, the
# length of one engine chain, counts the engines into the 10% balance
TOP_CHECK_DB ?= $(TOP_RESULTS)/3_place.odb
ENGINE_CHAIN_LENGTH ?= 0
top-check:
	$(TOP_FLOW) $(TOP_KEEP_SYNTH) run \
	    RUN_SCRIPT=$(TOP_PROJECT)/flow/top/check_floorplan_top.tcl RUN_LOG_NAME_STEM=check_floorplan \
	    FLOORPLAN_DB=$(TOP_CHECK_DB) ENGINE_CHAIN_LENGTH=$(ENGINE_CHAIN_LENGTH)

# Placement checks on the first global placement: unconstrained endpoints,
# constraint queries that match nothing, macros and supplies
top-place-checks:
	$(TOP_FLOW) $(TOP_KEEP_SYNTH) run \
	    RUN_SCRIPT=$(TOP_PROJECT)/flow/top/place_checks.tcl RUN_LOG_NAME_STEM=place_checks

# Clock tree, routing and final stages
# Each stage's database is a file target on the stage before it and on its
# own hooks, so a change reruns the flow from the stage that it touches.
TOP_FLOW_DIR = $(TOP_PROJECT)/flow/top
TOP_FINAL = $(TOP_PROJECT)/build/top/final

top-cts: $(TOP_RESULTS)/4_cts.odb
top-grt: $(TOP_RESULTS)/5_1_grt.odb
top-route: $(TOP_RESULTS)/5_route.odb
top-final: $(TOP_FINAL)/tororo_smc.def $(TOP_FINAL)/tororo_smc.gds $(TOP_FINAL)/tororo_smc.v \
    $(TOP_FINAL)/tororo_smc_spares.tsv

# Floorplan, grid and placement, from the netlist, the engine's views and
# the floorplan scripts
TOP_PLACE_INPUTS = $(TOP_NETLIST) $(ENGINE_LEF) $(ENGINE_SLOW_LIB) $(ENGINE_FAST_LIB) $(TOP_CONFIG) \
    $(TOP_PROJECT)/constraints/tororo_smc.func.sdc $(TOP_PROJECT)/constraints/smc_engine.budgets.tcl \
    $(TOP_FLOW_DIR)/layout.sdc $(TOP_PROJECT)/tools/top_pnr_settings.tcl \
    $(addprefix $(TOP_FLOW_DIR)/, die_size.tcl floorplan.tcl pins.tcl pin_list.tsv tracks.tcl pdn.tcl bars.tcl \
        scan_swap.tcl scan_stitch.tcl reset_sync.tcl fastroute.tcl) \
    $(addprefix $(TOP_PROJECT)/flow/common/, listed_pins.tcl scan_cells.tcl scan_swap.tcl scan_stitch.tcl spares.tcl)

$(TOP_RESULTS)/3_place.odb: $(TOP_PLACE_INPUTS)
	$(MAKE) -f $(TOP_MAKEFILE) top-refloorplan

$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb $(TOP_CONFIG) $(TOP_FLOW_DIR)/cts_repair.tcl $(TOP_FLOW_DIR)/clock_trim.tcl \
    $(TOP_FLOW_DIR)/pre_cts.tcl $(TOP_PROJECT)/flow/common/spare_clock.tcl \
    $(TOP_PROJECT)/constraints/smc_engine.budgets.tcl \
    $(TOP_FLOW_DIR)/layout.sdc $(TOP_FLOW_DIR)/stage_report.tcl $(TOP_PROJECT)/tools/top_pnr_settings.tcl
	$(TOP_FLOW) $(TOP_KEEP_SYNTH) do-cts
	$(MAKE) -f $(TOP_MAKEFILE) top-def TOP_STAGES=4_cts

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb $(TOP_FLOW_DIR)/antenna_cells.tcl $(TOP_PROJECT)/tools/top_grt_hook.tcl \
    $(TOP_FLOW_DIR)/fastroute.tcl $(TOP_FLOW_DIR)/grt_report.tcl
	$(TOP_FLOW) $(TOP_KEEP_SYNTH) do-grt
	$(MAKE) -f $(TOP_MAKEFILE) top-def TOP_STAGES=5_1_grt

$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_1_grt.odb
	$(TOP_FLOW) $(TOP_KEEP_SYNTH) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(MAKE) -f $(TOP_MAKEFILE) top-def TOP_STAGES=5_route

# The final DEF and netlist come from the final report, after the timing
# ECO of the fill stage; the GDS merges the engine's layout once it exists.
$(TOP_RESULTS)/6_final.def: $(TOP_RESULTS)/5_route.odb $(TOP_FLOW_DIR)/timing_eco.tcl \
    $(TOP_PROJECT)/flow/common/timing_eco.tcl
	$(TOP_FLOW) $(TOP_KEEP_SYNTH) do-finish

$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/6_final.def $(wildcard $(ENGINE_GDS))
	$(TOP_FLOW) $(TOP_KEEP_SYNTH) do-gds

$(TOP_FINAL)/tororo_smc.def: $(TOP_RESULTS)/6_final.def
	mkdir -p $(TOP_FINAL)
	cp $< $@

$(TOP_FINAL)/tororo_smc.v: $(TOP_RESULTS)/6_final.def
	mkdir -p $(TOP_FINAL)
	cp $(TOP_RESULTS)/6_final.v $@

$(TOP_FINAL)/tororo_smc.gds: $(TOP_RESULTS)/6_final.gds
	mkdir -p $(TOP_FINAL)
	cp $< $@

# Picture of the routed top, drawn by openroad from the final DEF
top-final-picture: $(TOP_FINAL)/tororo_smc.def
	env QT_QPA_PLATFORM=offscreen DEF=$(TOP_FINAL)/tororo_smc.def PNG=$(TOP_FINAL)/tororo_smc.png \
	    ENGINE_LEF=$(ENGINE_LEF) openroad -exit $(TOP_PROJECT)/flow/top/picture.tcl

# Spare cells of the placed top, or of the database TOP_SPARES_LAYOUT: reach,
# contents and ties of every cluster
TOP_SPARES_LAYOUT ?= $(TOP_RESULTS)/3_place.odb
top-spares:
	$(TOP_FLOW) $(TOP_KEEP_SYNTH) run \
	    RUN_SCRIPT=$(TOP_PROJECT)/flow/common/check_spares.tcl RUN_LOG_NAME_STEM=check_spares \
	    SPARE_LAYOUT=$(TOP_SPARES_LAYOUT)

# The same check on the final top, which writes the inventory of its spares,
# and a picture of them drawn by openroad; make spare-views commits both
top-spare-views: $(TOP_FINAL)/tororo_smc_spares.tsv

$(TOP_FINAL)/tororo_smc_spares.tsv: $(TOP_FINAL)/tororo_smc.def $(TOP_PROJECT)/flow/common/check_spares.tcl \
    $(TOP_PROJECT)/flow/common/spares_picture.tcl
	$(TOP_FLOW) $(TOP_KEEP_SYNTH) run \
	    RUN_SCRIPT=$(TOP_PROJECT)/flow/common/check_spares.tcl RUN_LOG_NAME_STEM=spare_views \
	    SPARE_LAYOUT=$(TOP_RESULTS)/6_final.odb SPARE_INVENTORY=$@.part SPARE_TARGET=top-spare-views
	env QT_QPA_PLATFORM=offscreen $(TOP_FLOW) $(TOP_KEEP_SYNTH) OPENROAD_EXE=$$(command -v openroad) run \
	    RUN_SCRIPT=$(TOP_PROJECT)/flow/common/spares_picture.tcl RUN_LOG_NAME_STEM=spares_picture \
	    LAYOUT_DEF=$(TOP_FINAL)/tororo_smc.def LAYOUT_PICTURE=$(TOP_FINAL)/tororo_smc_spares.png \
	    PICTURE_RESOLUTION=3.2
	mv $@.part $@

# Negative case of the spare check: a copy of the final top with the faults
# of tests/cases/spares_faults.tcl, each of which the check must report
TOP_SPARES_NEGATIVE = $(TOP_PROJECT)/build/top/spares_negative
top-spares-negative:
	rm -rf $(TOP_SPARES_NEGATIVE)
	mkdir -p $(TOP_SPARES_NEGATIVE)
	$(TOP_FLOW) $(TOP_KEEP_SYNTH) run \
	    RUN_SCRIPT=$(TOP_PROJECT)/tests/cases/spares_faults.tcl RUN_LOG_NAME_STEM=spares_faults \
	    SPARE_GOOD_LAYOUT=$(TOP_RESULTS)/6_final.odb SPARE_BROKEN_LAYOUT=$(TOP_SPARES_NEGATIVE)/broken.odb
	if $(MAKE) -f $(TOP_MAKEFILE) top-spares TOP_SPARES_LAYOUT=$(TOP_SPARES_NEGATIVE)/broken.odb \
	        > $(TOP_SPARES_NEGATIVE)/check.log 2>&1; then \
	    echo "top-spares-negative: the check passed the broken copy"; exit 1; fi
	$(call spares_negative_misses,$(TOP_SPARES_NEGATIVE)/check.log)
	@echo "top-spares-negative: PASS"
