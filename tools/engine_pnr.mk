# Engine partition layout: laypnr runs the OpenROAD flow scripts on the
# synthesized netlist, with the hooks in flow/engine and flow/common, from
# the floorplan to the routed GDS. Pictures come from openroad, which draws
# what laypnr cannot.

ENGINE_MAKEFILE := $(abspath $(lastword $(MAKEFILE_LIST)))
ENGINE_PROJECT := $(abspath $(dir $(ENGINE_MAKEFILE))/..)
ENGINE_WORK ?= $(ENGINE_PROJECT)/build/engine
ENGINE_CONFIG := $(ENGINE_PROJECT)/flow/engine/config.mk
ENGINE_NETLIST ?= $(ENGINE_PROJECT)/build/synth/smc_engine/smc_engine.v
ENGINE_PNR = /usr/local/bin/laypnr
ENGINE_VIEWER = openroad

# A run repeats exactly only at the thread count it was made with, so each
# target pins its own.
ENGINE_CI_THREADS = 4
ENGINE_PLACE_THREADS = 6
ENGINE_SEED = 1

# laypnr's tree builder trades skew for slack unless -max_skew bounds it.
# CTS_ARGS replaces the flow's own tree options, so the cluster size and
# buffer distance of config.mk are repeated here.
ENGINE_CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
	-sink_clustering_size 8 -distance_between_buffers 160 -max_skew 0.15

# $(call engine_flow,VARIANT,THREADS) runs the flow in build/engine/VARIANT
engine_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(ENGINE_CONFIG) \
	WORK_HOME=$(ENGINE_WORK)/$(1) \
	OPENROAD_EXE=$(ENGINE_PNR) \
	NUM_CORES=$(2) \
	OR_SEED=$(ENGINE_SEED) \
	SYNTH_NETLIST_FILES=$(ENGINE_NETLIST) \
	ENGINE_NETLIST=$(ENGINE_NETLIST) \
	ENGINE_OUTLINE_FILE=$(ENGINE_OUTLINE) \
	CTS_ARGS="$(ENGINE_CTS_ARGS)"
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
	engine-image engine-placed engine-cts engine-grt engine-route engine-final engine-abstract \
	engine-spares engine-spare-views engine-spares-negative

# Outline from the netlist's area, to compare with the frozen one in
# config.mk
$(ENGINE_OUTLINE): $(ENGINE_NETLIST) $(ENGINE_PROJECT)/flow/engine/outline.tcl
	mkdir -p $(ENGINE_WORK)
	$(call engine_flow,outline,1) ENGINE_OUTLINE_FILE=$@.new run \
		RUN_SCRIPT=$(ENGINE_PROJECT)/flow/engine/outline.tcl | tee $(ENGINE_WORK)/outline.log
	mv $@.new $@

engine-outline: $(ENGINE_OUTLINE)

# Through the first global placement, with the placement checks, the
# floorplan check, the spare check and the pin check, for CI
engine-ci:
	$(call engine_flow,ci,$(ENGINE_CI_THREADS)) synth
	$(call engine_flow,ci,$(ENGINE_CI_THREADS)) $(call engine_keep,ci) \
		$(call engine_results,ci)/3_3_place_gp.odb
	$(call engine_flow,ci,$(ENGINE_CI_THREADS)) $(call engine_keep,ci) run \
		RUN_SCRIPT=$(ENGINE_PROJECT)/flow/engine/place_checks.tcl RUN_LOG_NAME_STEM=place_checks
	$(call engine_flow,ci,$(ENGINE_CI_THREADS)) $(call engine_keep,ci) run \
		RUN_SCRIPT=$(ENGINE_PROJECT)/flow/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
		LEVEL=engine FLOORPLAN_LEGALIZE=1 FLOORPLAN_DB=$(call engine_results,ci)/3_3_place_gp.odb
	$(call engine_flow,ci,1) $(call engine_keep,ci) run \
		RUN_SCRIPT=$(ENGINE_PROJECT)/flow/common/check_spares.tcl RUN_LOG_NAME_STEM=check_spares \
		SPARE_LAYOUT=$(call engine_results,ci)/3_3_place_gp.odb
	$(call engine_def,ci,3_3_place_gp)
	python3 $(ENGINE_PROJECT)/flow/common/pin_list.py check --list $(ENGINE_PROJECT)/flow/engine/pin_list.tsv \
		--def $(call engine_results,ci)/3_3_place_gp.def

ENGINE_RESULTS = $(call engine_results,place)

.SECONDEXPANSION:

# The flow copies the netlist with its old date, so its own synthesis step
# would run again on every call and drag every later stage with it. A stamp
# stands for the netlist's copy instead.
ENGINE_NETLIST_STAMP = $(ENGINE_WORK)/place/netlist.stamp

$(ENGINE_NETLIST_STAMP): $(ENGINE_NETLIST) $(ENGINE_CONFIG) \
		$(ENGINE_PROJECT)/flow/engine/layout.sdc $(ENGINE_PROJECT)/constraints/smc_engine.func.sdc \
		$(ENGINE_PROJECT)/constraints/smc_engine.budgets.tcl
	$(call engine_flow,place,$(ENGINE_PLACE_THREADS)) synth
	touch $@

# The flow does not know our hook scripts, so a change to one of them
# removes the databases of its stage, which the flow then builds again with
# every stage after it.
ENGINE_HOOKS_2 = $(addprefix $(ENGINE_PROJECT)/flow/engine/, geometry.tcl macro_place.tcl \
	pins.tcl pin_list.tsv pdn.tcl supply_pins.tcl tracks.tcl scan_swap.tcl) \
	$(addprefix $(ENGINE_PROJECT)/flow/common/, listed_pins.tcl scan_swap.tcl scan_cells.tcl)
ENGINE_HOOKS_3 = $(addprefix $(ENGINE_PROJECT)/flow/, engine/scan_stitch.tcl common/scan_stitch.tcl \
	common/spares.tcl)
ENGINE_HOOKS_4 = $(addprefix $(ENGINE_PROJECT)/flow/, engine/pre_cts.tcl engine/cts_repair.tcl \
	engine/timing_report.tcl common/spare_clock.tcl)
ENGINE_HOOKS_5 = $(ENGINE_PROJECT)/flow/engine/fastroute.tcl $(ENGINE_PROJECT)/flow/engine/grt_report.tcl
ENGINE_HOOKS_6 = $(ENGINE_PROJECT)/flow/engine/timing_eco.tcl $(ENGINE_PROJECT)/flow/common/timing_eco.tcl

$(ENGINE_WORK)/place/hooks_%.stamp: $$(ENGINE_HOOKS_%)
	rm -f $(ENGINE_RESULTS)/$*_*.odb
	touch $@

# DEF beside a stage's database, rewritten only when the database changed
$(ENGINE_RESULTS)/%.def: $(ENGINE_RESULTS)/%.odb
	$(call engine_def,place,$*)

# Floorplan, grid and scan replacement alone
engine-floorplan: $(ENGINE_NETLIST_STAMP) $(ENGINE_WORK)/place/hooks_2.stamp
	$(call engine_flow,place,$(ENGINE_PLACE_THREADS)) $(call engine_keep,place) floorplan
	$(MAKE) -f $(ENGINE_MAKEFILE) $(ENGINE_RESULTS)/2_floorplan.def

# Detailed placement alone, and with the floorplan and pin checks, the
# timing and congestion report, and a picture
engine-placed: engine-floorplan $(ENGINE_WORK)/place/hooks_3.stamp
	$(call engine_flow,place,$(ENGINE_PLACE_THREADS)) $(call engine_keep,place) place
	$(MAKE) -f $(ENGINE_MAKEFILE) $(ENGINE_RESULTS)/3_place.def

engine-place: engine-placed
	$(call engine_flow,place,$(ENGINE_PLACE_THREADS)) $(call engine_keep,place) run \
		RUN_SCRIPT=$(ENGINE_PROJECT)/flow/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
		LEVEL=engine FLOORPLAN_DB=$(ENGINE_RESULTS)/3_place.odb
	python3 $(ENGINE_PROJECT)/flow/common/pin_list.py check --list $(ENGINE_PROJECT)/flow/engine/pin_list.tsv \
		--def $(ENGINE_RESULTS)/3_place.def
	$(MAKE) -f $(ENGINE_MAKEFILE) engine-report engine-image

engine-report:
	$(call engine_flow,place,$(ENGINE_PLACE_THREADS)) $(call engine_keep,place) run \
		RUN_SCRIPT=$(ENGINE_PROJECT)/flow/engine/report_place.tcl RUN_LOG_NAME_STEM=report_place

engine-image:
	QT_QPA_PLATFORM=offscreen $(call engine_flow,place,1) $(call engine_keep,place) \
		OPENROAD_EXE=$$(command -v $(ENGINE_VIEWER)) run \
		RUN_SCRIPT=$(ENGINE_PROJECT)/flow/common/picture.tcl RUN_LOG_NAME_STEM=picture \
		LAYOUT_DEF=$(ENGINE_RESULTS)/3_place.def \
		LAYOUT_PICTURE=$(ENGINE_WORK)/smc_engine_place.png PICTURE_RESOLUTION=1.0

# Clock tree with repair behind it, global route (with antenna repair),
# detailed route and fill cells, and the final database with its extraction
# and GDS. Each target lets the flow redo only the stages whose inputs
# changed, and writes a DEF beside each stage's database.
engine-cts: engine-placed $(ENGINE_WORK)/place/hooks_4.stamp
	$(call engine_flow,place,$(ENGINE_PLACE_THREADS)) $(call engine_keep,place) cts
	$(MAKE) -f $(ENGINE_MAKEFILE) $(ENGINE_RESULTS)/4_cts.def

engine-grt: engine-cts $(ENGINE_WORK)/place/hooks_5.stamp
	$(call engine_flow,place,$(ENGINE_PLACE_THREADS)) $(call engine_keep,place) grt
	$(MAKE) -f $(ENGINE_MAKEFILE) $(ENGINE_RESULTS)/5_1_grt.def

engine-route: engine-grt
	$(call engine_flow,place,$(ENGINE_PLACE_THREADS)) $(call engine_keep,place) route
	$(MAKE) -f $(ENGINE_MAKEFILE) $(ENGINE_RESULTS)/5_route.def

ENGINE_FINAL = $(ENGINE_WORK)/final

engine-final: engine-route $(ENGINE_WORK)/place/hooks_6.stamp
	$(call engine_flow,place,$(ENGINE_PLACE_THREADS)) $(call engine_keep,place) finish
	$(call engine_flow,place,$(ENGINE_PLACE_THREADS)) $(call engine_keep,place) run \
		RUN_SCRIPT=$(ENGINE_PROJECT)/flow/engine/report_final.tcl RUN_LOG_NAME_STEM=report_final
	mkdir -p $(ENGINE_FINAL)
	cp $(ENGINE_RESULTS)/6_final.def $(ENGINE_FINAL)/smc_engine.def
	cp $(ENGINE_RESULTS)/6_final.gds $(ENGINE_FINAL)/smc_engine.gds
	cp $(ENGINE_RESULTS)/6_final.v $(ENGINE_FINAL)/smc_engine.v
	cp $(ENGINE_RESULTS)/6_final.sdc $(ENGINE_FINAL)/smc_engine.sdc
	cp $(ENGINE_RESULTS)/6_final.spef $(ENGINE_FINAL)/smc_engine.spef
	QT_QPA_PLATFORM=offscreen $(call engine_flow,place,1) $(call engine_keep,place) \
		OPENROAD_EXE=$$(command -v $(ENGINE_VIEWER)) run \
		RUN_SCRIPT=$(ENGINE_PROJECT)/flow/common/picture.tcl RUN_LOG_NAME_STEM=picture_final \
		LAYOUT_DEF=$(ENGINE_FINAL)/smc_engine.def \
		LAYOUT_PICTURE=$(ENGINE_FINAL)/smc_engine.png PICTURE_RESOLUTION=1.0
	$(MAKE) -f $(ENGINE_MAKEFILE) engine-spare-views

# Abstract for the top: the LEF and one timing view per corner, each written
# in a session of its own so that no view takes another corner's delays. The
# views come from a copy of the constraints without the input drivers, whose
# lines name the slow library and so break the fast session. The routed
# engine is taken with the parasitics of each view's own corner, extracted
# as for the hand-off, once it exists, and the placed one before.
ENGINE_ABSTRACT_STAGE = $(if $(wildcard $(ENGINE_RESULTS)/6_final.odb),6_final,3_place)
ENGINE_ABSTRACT_SPEF = $(ENGINE_RESULTS)/$(ENGINE_ABSTRACT_STAGE)_abstract

engine-abstract:
	mkdir -p $(ENGINE_ABSTRACT)
	cp $(ENGINE_RESULTS)/$(ENGINE_ABSTRACT_STAGE).odb \
		$(ENGINE_RESULTS)/$(ENGINE_ABSTRACT_STAGE)_abstract.odb
	grep -v '^set_driving_cell' $(ENGINE_RESULTS)/$(ENGINE_ABSTRACT_STAGE).sdc \
		> $(ENGINE_RESULTS)/$(ENGINE_ABSTRACT_STAGE)_abstract.sdc
	rm -f $(ENGINE_ABSTRACT_SPEF).spef $(ENGINE_ABSTRACT_SPEF)_*.spef
	if [ $(ENGINE_ABSTRACT_STAGE) = 6_final ]; then \
		env HANDOFF_DB=$(ENGINE_RESULTS)/6_final.odb HANDOFF_SPEF_STEM=$(ENGINE_ABSTRACT_SPEF) \
			$(ENGINE_PNR) -threads 4 -exit $(ENGINE_PROJECT)/flow/handoff/parasitics.tcl \
			> $(ENGINE_ABSTRACT)/parasitics.log 2>&1 || { tail -20 $(ENGINE_ABSTRACT)/parasitics.log; exit 1; }; \
	fi
	for corner in slow typ fast; do \
		if [ -f $(ENGINE_ABSTRACT_SPEF)_$$corner.spef ]; then \
			cp $(ENGINE_ABSTRACT_SPEF)_$$corner.spef $(ENGINE_ABSTRACT_SPEF).spef || exit 1; \
		fi; \
		$(call engine_flow,place,1) $(call engine_keep,place) do-generate_abstract \
			ABSTRACT_SOURCE=$(ENGINE_ABSTRACT_STAGE)_abstract CORNERS=$$corner || exit 1; \
		cp $(ENGINE_RESULTS)/smc_engine_$$corner.lib $(ENGINE_ABSTRACT)/ || exit 1; \
	done
	cp $(ENGINE_RESULTS)/smc_engine.lef $(ENGINE_ABSTRACT)/smc_engine.lef
	echo "$(ENGINE_ABSTRACT_STAGE)" > $(ENGINE_ABSTRACT)/source.txt

# Spare cells of the placed engine, or of the database ENGINE_SPARES_LAYOUT:
# reach, contents and ties of every cluster
ENGINE_SPARES_LAYOUT ?= $(ENGINE_RESULTS)/3_place.odb
engine-spares:
	$(call engine_flow,place,1) $(call engine_keep,place) run \
		RUN_SCRIPT=$(ENGINE_PROJECT)/flow/common/check_spares.tcl RUN_LOG_NAME_STEM=check_spares \
		SPARE_LAYOUT=$(ENGINE_SPARES_LAYOUT)

# The same check on the final engine, which writes the inventory of its
# spares, and a picture of them drawn by openroad; make spare-views commits
# both
engine-spare-views:
	$(call engine_flow,place,1) $(call engine_keep,place) run \
		RUN_SCRIPT=$(ENGINE_PROJECT)/flow/common/check_spares.tcl RUN_LOG_NAME_STEM=spare_views \
		SPARE_LAYOUT=$(ENGINE_RESULTS)/6_final.odb SPARE_INVENTORY=$(ENGINE_FINAL)/smc_engine_spares.tsv \
		SPARE_TARGET=engine-spare-views
	QT_QPA_PLATFORM=offscreen $(call engine_flow,place,1) $(call engine_keep,place) \
		OPENROAD_EXE=$$(command -v $(ENGINE_VIEWER)) run \
		RUN_SCRIPT=$(ENGINE_PROJECT)/flow/common/spares_picture.tcl RUN_LOG_NAME_STEM=spares_picture \
		LAYOUT_DEF=$(ENGINE_FINAL)/smc_engine.def \
		LAYOUT_PICTURE=$(ENGINE_FINAL)/smc_engine_spares.png PICTURE_RESOLUTION=1.4

# Negative case of the spare check: a copy of the final engine with the
# faults of tests/cases/spares_faults.tcl, each of which the check must
# report
# $(call spares_negative_misses,LOG) finds in the spare check's log of a
# broken copy each miss that tests/cases/spares_faults.tcl plants; the top's
# negative case uses it too
define spares_negative_misses
	grep -q 'um from the nearest cluster' $(1)
	grep -q 'has 0 of sg13g2_xor2_1, not 1' $(1)
	grep -q 'inv_1 drives ' $(1)
	grep -q 'nand2_1 is not dont_touch' $(1)
	grep -q 'flop_1 is dont_touch' $(1)
	grep 'MISS' $(1) | sed 's/^/    as expected: /'
endef

ENGINE_SPARES_NEGATIVE = $(ENGINE_WORK)/spares_negative
engine-spares-negative:
	rm -rf $(ENGINE_SPARES_NEGATIVE)
	mkdir -p $(ENGINE_SPARES_NEGATIVE)
	$(call engine_flow,place,1) $(call engine_keep,place) run \
		RUN_SCRIPT=$(ENGINE_PROJECT)/tests/cases/spares_faults.tcl RUN_LOG_NAME_STEM=spares_faults \
		SPARE_GOOD_LAYOUT=$(ENGINE_RESULTS)/6_final.odb SPARE_BROKEN_LAYOUT=$(ENGINE_SPARES_NEGATIVE)/broken.odb
	if $(MAKE) -f $(ENGINE_MAKEFILE) engine-spares ENGINE_SPARES_LAYOUT=$(ENGINE_SPARES_NEGATIVE)/broken.odb \
			> $(ENGINE_SPARES_NEGATIVE)/check.log 2>&1; then \
		echo "engine-spares-negative: the check passed the broken copy"; exit 1; fi
	$(call spares_negative_misses,$(ENGINE_SPARES_NEGATIVE)/check.log)
	@echo "engine-spares-negative: PASS"
