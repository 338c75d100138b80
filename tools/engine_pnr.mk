# Engine partition layout through placement: laypnr runs the OpenROAD flow
# scripts on the synthesized netlist, with the hooks in flow/engine and
# flow/common. Pictures come from openroad, which draws what laypnr cannot.

ENGINE_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ENGINE_WORK ?= $(ENGINE_PROJECT)/build/engine
ENGINE_CONFIG := $(ENGINE_PROJECT)/flow/engine/config.mk
ENGINE_NETLIST ?= $(ENGINE_PROJECT)/build/synth/smc_engine/smc_engine.v
ENGINE_PNR = /usr/local/bin/laypnr
ENGINE_VIEWER = openroad

# A run repeats exactly only at the thread count it was made with, so each
# target pins its own.
ENGINE_CI_THREADS = 4
ENGINE_PLACE_THREADS = 8
ENGINE_SEED = 1

# $(call engine_flow,VARIANT,THREADS) runs the flow in build/engine/VARIANT
engine_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(ENGINE_CONFIG) \
	WORK_HOME=$(ENGINE_WORK)/$(1) \
	OPENROAD_EXE=$(ENGINE_PNR) \
	NUM_CORES=$(2) \
	OR_SEED=$(ENGINE_SEED) \
	SYNTH_NETLIST_FILES=$(ENGINE_NETLIST) \
	ENGINE_NETLIST=$(ENGINE_NETLIST) \
	ENGINE_OUTLINE_FILE=$(ENGINE_OUTLINE)
engine_results = $(ENGINE_WORK)/$(1)/results/ihp-sg13g2/smc_engine/base
engine_reports = $(ENGINE_WORK)/$(1)/reports/ihp-sg13g2/smc_engine/base

# The netlist is taken as given, so later calls must not copy it again
engine_keep = -o $(call engine_results,$(1))/1_2_yosys.v -o $(call engine_results,$(1))/1_2_yosys.sdc

# $(call engine_def,VARIANT,STAGE) writes STAGE.def beside STAGE.odb
engine_def = $(call engine_flow,$(1),1) $(call engine_keep,$(1)) run \
	RUN_SCRIPT=$(ENGINE_PROJECT)/flow/common/save_def.tcl RUN_LOG_NAME_STEM=def_$(2) \
	LAYOUT_DB=$(call engine_results,$(1))/$(2).odb LAYOUT_DEF=$(call engine_results,$(1))/$(2).def

ENGINE_OUTLINE = $(ENGINE_WORK)/outline.mk
ENGINE_ABSTRACT = $(ENGINE_WORK)/abstract

.PHONY: engine-outline engine-floorplan engine-ci engine-place engine-report \
	engine-image engine-abstract

# Outline from the netlist's area, until config.mk holds the frozen one
$(ENGINE_OUTLINE): $(ENGINE_NETLIST) $(ENGINE_PROJECT)/flow/engine/outline.tcl
	mkdir -p $(ENGINE_WORK)
	$(call engine_flow,outline,1) ENGINE_OUTLINE_FILE=$@.new run \
		RUN_SCRIPT=$(ENGINE_PROJECT)/flow/engine/outline.tcl | tee $(ENGINE_WORK)/outline.log
	mv $@.new $@

engine-outline: $(ENGINE_OUTLINE)

# Through the first global placement, with the placement checks and the
# floorplan check, for CI
engine-ci: $(ENGINE_OUTLINE)
	$(call engine_flow,ci,$(ENGINE_CI_THREADS)) synth
	$(call engine_flow,ci,$(ENGINE_CI_THREADS)) $(call engine_keep,ci) \
		$(call engine_results,ci)/3_3_place_gp.odb
	$(call engine_flow,ci,$(ENGINE_CI_THREADS)) $(call engine_keep,ci) run \
		RUN_SCRIPT=$(ENGINE_PROJECT)/flow/engine/place_checks.tcl RUN_LOG_NAME_STEM=place_checks
	$(call engine_flow,ci,$(ENGINE_CI_THREADS)) $(call engine_keep,ci) run \
		RUN_SCRIPT=$(ENGINE_PROJECT)/flow/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
		LEVEL=engine FLOORPLAN_LEGALIZE=1 FLOORPLAN_DB=$(call engine_results,ci)/3_3_place_gp.odb
	$(call engine_def,ci,3_3_place_gp)

# Floorplan, grid and scan replacement alone
engine-floorplan: $(ENGINE_OUTLINE)
	$(call engine_flow,place,$(ENGINE_PLACE_THREADS)) synth
	$(call engine_flow,place,$(ENGINE_PLACE_THREADS)) $(call engine_keep,place) floorplan
	$(call engine_def,place,2_floorplan)

# Detailed placement, with the floorplan check, the timing and congestion
# report, and a picture
engine-place: engine-floorplan
	$(call engine_flow,place,$(ENGINE_PLACE_THREADS)) $(call engine_keep,place) place
	$(call engine_def,place,3_place)
	$(call engine_flow,place,$(ENGINE_PLACE_THREADS)) $(call engine_keep,place) run \
		RUN_SCRIPT=$(ENGINE_PROJECT)/flow/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
		LEVEL=engine FLOORPLAN_DB=$(call engine_results,place)/3_place.odb
	$(MAKE) -f $(lastword $(MAKEFILE_LIST)) engine-report engine-image

engine-report:
	$(call engine_flow,place,$(ENGINE_PLACE_THREADS)) $(call engine_keep,place) run \
		RUN_SCRIPT=$(ENGINE_PROJECT)/flow/engine/report_place.tcl RUN_LOG_NAME_STEM=report_place

engine-image:
	QT_QPA_PLATFORM=offscreen $(call engine_flow,place,1) $(call engine_keep,place) \
		OPENROAD_EXE=$$(command -v $(ENGINE_VIEWER)) run \
		RUN_SCRIPT=$(ENGINE_PROJECT)/flow/common/picture.tcl RUN_LOG_NAME_STEM=picture \
		LAYOUT_DEF=$(call engine_results,place)/3_place.def \
		LAYOUT_PICTURE=$(ENGINE_WORK)/smc_engine_place.png PICTURE_RESOLUTION=1.0

# Abstract of the placed engine for the top: the LEF and one timing view per
# corner, each written in a session of its own so that no view takes another
# corner's delays. The views come from a copy of the constraints without the
# input drivers, whose lines name the slow library and so break the fast
# session.
engine-abstract:
	mkdir -p $(ENGINE_ABSTRACT)
	cp $(call engine_results,place)/3_place.odb $(call engine_results,place)/3_place_abstract.odb
	grep -v '^set_driving_cell' $(call engine_results,place)/3_place.sdc \
		> $(call engine_results,place)/3_place_abstract.sdc
	for corner in slow typ fast; do \
		$(call engine_flow,place,1) $(call engine_keep,place) do-generate_abstract \
			ABSTRACT_SOURCE=3_place_abstract CORNERS=$$corner || exit 1; \
		cp $(call engine_results,place)/smc_engine_$$corner.lib $(ENGINE_ABSTRACT)/ || exit 1; \
	done
	cp $(call engine_results,place)/smc_engine.lef $(ENGINE_ABSTRACT)/smc_engine.lef
