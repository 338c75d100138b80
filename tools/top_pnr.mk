# Top level layout through placement: laypnr runs the OpenROAD flow scripts
# on the synthesized netlist, with the hooks in flow/top.

TOP_MAKEFILE := $(lastword $(MAKEFILE_LIST))
TOP_PROJECT := $(abspath $(dir $(TOP_MAKEFILE))/..)
TOP_WORK ?= $(TOP_PROJECT)/build/top/flow
TOP_CONFIG := $(TOP_PROJECT)/flow/top/config.mk
TOP_RESULTS = $(TOP_WORK)/results/ihp-sg13g2/tororo_smc/base

# Four threads while other runs share the machine, eight when alone
TOP_THREADS ?= 4

# Synthesized top (smc_engine kept as a black box) and the placed engine's
# abstract, as the engine's own make include writes it
TOP_NETLIST ?= $(TOP_PROJECT)/build/synth/tororo_smc/tororo_smc.v
TOP_ENGINE_ABSTRACT ?= $(TOP_PROJECT)/build/engine/abstract
ENGINE_LEF ?= $(TOP_ENGINE_ABSTRACT)/smc_engine.lef
ENGINE_SLOW_LIB ?= $(TOP_ENGINE_ABSTRACT)/smc_engine_slow.lib
ENGINE_FAST_LIB ?= $(TOP_ENGINE_ABSTRACT)/smc_engine_fast.lib

TOP_FLOW = $(MAKE) -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(TOP_CONFIG) \
    WORK_HOME=$(TOP_WORK) \
    OPENROAD_EXE=/usr/local/bin/laypnr \
    NUM_CORES=$(TOP_THREADS) \
    SYNTH_NETLIST_FILES=$(TOP_NETLIST) \
    ENGINE_LEF=$(ENGINE_LEF) \
    ENGINE_SLOW_LIB=$(ENGINE_SLOW_LIB) \
    ENGINE_FAST_LIB=$(ENGINE_FAST_LIB)

# The netlist is taken as given, so later calls must not redo the copy
TOP_KEEP_SYNTH = -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc

.PHONY: top-synth top-floorplan top-place top-def top-report top-ir top-picture \
    top-replace top-refloorplan top-check top-place-checks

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
