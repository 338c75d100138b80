# The project's own reports across the levels: flat timing, the IR and
# current-density report, and the design figures. laypnr runs the scripts
# in flow/reports. Each level is taken at its final database once it has
# one, and at its placement before.

REPORTS_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
REPORTS_WORK ?= $(REPORTS_PROJECT)/build/reports
REPORTS_PNR = /usr/local/bin/laypnr -threads 4 -exit
REPORTS_SRAM_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# Final views, as each level's final target writes them
REPORTS_ENGINE_FINAL ?= $(REPORTS_PROJECT)/build/engine/final
REPORTS_TOP_FINAL ?= $(REPORTS_PROJECT)/build/top/final
REPORTS_SIGNOFF ?= $(REPORTS_PROJECT)/build/signoff

# Placed databases, used until a level is final
REPORTS_ENGINE_PLACED ?= $(REPORTS_PROJECT)/build/engine/place/results/ihp-sg13g2/smc_engine/base/3_place.odb
REPORTS_TOP_PLACED ?= $(REPORTS_PROJECT)/build/top/flow/results/ihp-sg13g2/tororo_smc/base/3_place.odb
REPORTS_ENGINE_ABSTRACT ?= $(REPORTS_PROJECT)/build/engine/abstract

.PHONY: flat-timing flat-timing-views

# Netlist and placement-estimated SPEF of each placed level that has no
# final view yet
flat-timing-views:
	mkdir -p $(REPORTS_WORK)/views
	if [ ! -f $(REPORTS_ENGINE_FINAL)/smc_engine.v ]; then \
	    env VIEW_DB=$(REPORTS_ENGINE_PLACED) \
	        VIEW_LIBS="$(REPORTS_SRAM_LIB)/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib $(REPORTS_SRAM_LIB)/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib" \
	        VIEW_NETLIST=$(REPORTS_WORK)/views/smc_engine.v VIEW_SPEF=$(REPORTS_WORK)/views/smc_engine.spef \
	        $(REPORTS_PNR) $(REPORTS_PROJECT)/flow/reports/placed_views.tcl \
	        > $(REPORTS_WORK)/views/smc_engine.log 2>&1 \
	        || { tail -5 $(REPORTS_WORK)/views/smc_engine.log; exit 1; }; \
	fi
	if [ ! -f $(REPORTS_TOP_FINAL)/tororo_smc.v ]; then \
	    env VIEW_DB=$(REPORTS_TOP_PLACED) VIEW_LIBS=$(REPORTS_ENGINE_ABSTRACT)/smc_engine_slow.lib \
	        VIEW_NETLIST=$(REPORTS_WORK)/views/tororo_smc.v VIEW_SPEF=$(REPORTS_WORK)/views/tororo_smc.spef \
	        $(REPORTS_PNR) $(REPORTS_PROJECT)/flow/reports/placed_views.tcl \
	        > $(REPORTS_WORK)/views/tororo_smc.log 2>&1 \
	        || { tail -5 $(REPORTS_WORK)/views/tororo_smc.log; exit 1; }; \
	fi

# $(call reports_views,LEVEL,FINAL_FOLDER,CORNER) sets netlist and spef for
# one level in the shell: the final netlist with sign-off's extraction of the
# corner when that is newer, else the final SPEF, else the placed views
reports_views = \
	if [ -f $(2)/$(1).v ]; then \
	    netlist=$(2)/$(1).v; spef=$(2)/$(1).spef; \
	    for extracted in $(REPORTS_SIGNOFF)/$(1)/parasitics/$(3)_*.spef; do \
	        if [ -f $$extracted ] && [ $$extracted -nt $$netlist ]; then spef=$$extracted; fi; \
	    done; \
	else \
	    netlist=$(REPORTS_WORK)/views/$(1).v; spef=$(REPORTS_WORK)/views/$(1).spef; \
	fi

FLAT_MODES ?= func shift mbist
FLAT_CORNERS ?= slow fast

# Setup and hold of every mode and corner, one session each; every session
# runs, and the target fails if any of them failed or missed
flat-timing: flat-timing-views
	mkdir -p $(REPORTS_WORK)/flat
	rm -f $(REPORTS_WORK)/flat/summary.txt $(REPORTS_WORK)/flat/failed.txt
	@for corner in $(FLAT_CORNERS); do \
	    $(call reports_views,smc_engine,$(REPORTS_ENGINE_FINAL),$$corner); \
	    engine_netlist=$$netlist; engine_spef=$$spef; \
	    $(call reports_views,tororo_smc,$(REPORTS_TOP_FINAL),$$corner); \
	    top_netlist=$$netlist; top_spef=$$spef; \
	    clock_tree=0; \
	    if [ -f $(REPORTS_ENGINE_FINAL)/smc_engine.v ] && [ -f $(REPORTS_TOP_FINAL)/tororo_smc.v ]; then clock_tree=1; fi; \
	    echo "flat $$corner: top $$top_netlist $$top_spef, engine $$engine_netlist $$engine_spef, clock tree $$clock_tree"; \
	    for mode in $(FLAT_MODES); do \
	        rm -rf $(REPORTS_WORK)/flat/$${mode}_$$corner; \
	        env PROJECT_DIR=$(REPORTS_PROJECT) FLAT_MODE=$$mode FLAT_CORNER=$$corner \
	            FLAT_REPORTS=$(REPORTS_WORK)/flat/$${mode}_$$corner FLAT_CLOCK_TREE=$$clock_tree \
	            TOP_NETLIST=$$top_netlist TOP_SPEF=$$top_spef \
	            ENGINE_NETLIST=$$engine_netlist ENGINE_SPEF=$$engine_spef \
	            $(REPORTS_PNR) $(REPORTS_PROJECT)/flow/reports/flat_timing.tcl \
	            > $(REPORTS_WORK)/flat/$${mode}_$$corner.log 2>&1; \
	        status=$$?; \
	        grep "^flat .*: \(PASS\|FAIL\)\|^Error" $(REPORTS_WORK)/flat/$${mode}_$$corner.log; \
	        cat $(REPORTS_WORK)/flat/$${mode}_$$corner/summary.txt >> $(REPORTS_WORK)/flat/summary.txt 2>/dev/null \
	            || echo "$$mode $$corner: no result" >> $(REPORTS_WORK)/flat/summary.txt; \
	        [ $$status -eq 0 ] || echo "$$mode $$corner" >> $(REPORTS_WORK)/flat/failed.txt; \
	    done; \
	done
	@echo "flat timing, ns:"; cat $(REPORTS_WORK)/flat/summary.txt
	@if [ -f $(REPORTS_WORK)/flat/failed.txt ]; then \
	    echo "flat timing FAIL in" $$(paste -sd, $(REPORTS_WORK)/flat/failed.txt); exit 1; \
	else echo "flat timing PASS"; fi
