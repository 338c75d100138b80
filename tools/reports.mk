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
	@if [ ! -f $(REPORTS_ENGINE_FINAL)/smc_engine.v ]; then \
	    env VIEW_DB=$(REPORTS_ENGINE_PLACED) \
	        VIEW_LIBS="$(REPORTS_SRAM_LIB)/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib $(REPORTS_SRAM_LIB)/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib" \
	        VIEW_NETLIST=$(REPORTS_WORK)/views/smc_engine.v VIEW_SPEF=$(REPORTS_WORK)/views/smc_engine.spef \
	        $(REPORTS_PNR) $(REPORTS_PROJECT)/flow/reports/placed_views.tcl \
	        > $(REPORTS_WORK)/views/smc_engine.log 2>&1 \
	        || { tail -5 $(REPORTS_WORK)/views/smc_engine.log; exit 1; }; \
	fi
	@if [ ! -f $(REPORTS_TOP_FINAL)/tororo_smc.v ]; then \
	    env VIEW_DB=$(REPORTS_TOP_PLACED) VIEW_LIBS=$(REPORTS_ENGINE_ABSTRACT)/smc_engine_slow.lib \
	        VIEW_NETLIST=$(REPORTS_WORK)/views/tororo_smc.v VIEW_SPEF=$(REPORTS_WORK)/views/tororo_smc.spef \
	        $(REPORTS_PNR) $(REPORTS_PROJECT)/flow/reports/placed_views.tcl \
	        > $(REPORTS_WORK)/views/tororo_smc.log 2>&1 \
	        || { tail -5 $(REPORTS_WORK)/views/tororo_smc.log; exit 1; }; \
	fi

# $(call reports_views,LEVEL,FINAL_FOLDER,CORNER,RESULTS) sets netlist and
# spef for one level in the shell: the final netlist with sign-off's
# extraction of the corner when that is newer, else the final SPEF (or the
# flow's own beside the final database), else the placed views
reports_views = \
	if [ -f $(2)/$(1).v ]; then \
	    netlist=$(2)/$(1).v; spef=$(2)/$(1).spef; \
	    [ -f $$spef ] || spef=$(4)/6_final.spef; \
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
	rm -f $(REPORTS_WORK)/flat/summary.txt $(REPORTS_WORK)/flat/arrival.txt $(REPORTS_WORK)/flat/failed.txt
	@for corner in $(FLAT_CORNERS); do \
	    $(call reports_views,smc_engine,$(REPORTS_ENGINE_FINAL),$${corner},$(dir $(REPORTS_ENGINE_PLACED))); \
	    engine_netlist=$$netlist; engine_spef=$$spef; \
	    $(call reports_views,tororo_smc,$(REPORTS_TOP_FINAL),$${corner},$(dir $(REPORTS_TOP_PLACED))); \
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
	        cat $(REPORTS_WORK)/flat/$${mode}_$$corner/arrival.txt >> $(REPORTS_WORK)/flat/arrival.txt 2>/dev/null; \
	        [ $$status -eq 0 ] || echo "$$mode $$corner" >> $(REPORTS_WORK)/flat/failed.txt; \
	    done; \
	done
	@echo "flat timing, ns:"; cat $(REPORTS_WORK)/flat/summary.txt
	@echo "clock arrival, ns:"; cat $(REPORTS_WORK)/flat/arrival.txt
	@if [ -f $(REPORTS_WORK)/flat/failed.txt ]; then \
	    echo "flat timing FAIL in" $$(paste -sd, $(REPORTS_WORK)/flat/failed.txt); exit 1; \
	else echo "flat timing PASS"; fi

# IR drop and current density of both levels in the workload and in memory
# BIST. The activity comes from the simulator's dump of each bench run,
# renamed to the netlists' flat names; the workload is read over the
# window that its run prints, and the BIST run whole. IR_ACTIVITY=0.25
# takes a stated input activity in place of the dumps, as an estimate.
REPORTS_POPPY = poppy sim -f $(REPORTS_WORK)/sim/files.f --top tororo_smc_tb +period_ns=7.5
IR_ACTIVITY ?=
IR_WORKLOADS ?= func mbist

.PHONY: ir-report ir-activity

ir-activity:
	mkdir -p $(REPORTS_WORK)/sim
	{ echo +define+FUNCTIONAL; grep -o '"rtl/[^"]*\.sv"' design.json | tr -d '"'; \
	  ls $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
	     $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	     $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	     $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
	     $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v; \
	  echo model/smc_model_pkg.sv; echo tb/smc_tb_pkg.sv; echo tb/smc_tb_axi.sv; echo tb/tororo_smc_tb.sv; \
	} > $(REPORTS_WORK)/sim/files.f
	for run in workload bist; do \
	    $(REPORTS_POPPY) +test=$$run -vcd $(REPORTS_WORK)/sim/$$run.vcd > $(REPORTS_WORK)/sim/$$run.log 2>&1 \
	        || { tail -5 $(REPORTS_WORK)/sim/$$run.log; exit 1; }; \
	    grep -q "^BENCH PASS" $(REPORTS_WORK)/sim/$$run.log || { echo "$$run: no BENCH PASS"; exit 1; }; \
	    env VCD_DESIGN_SCOPE=tororo_smc_tb.dut VCD_IN=$(REPORTS_WORK)/sim/$$run.vcd \
	        VCD_OUT=$(REPORTS_WORK)/sim/$${run}_flat.vcd \
	        $(REPORTS_PNR) $(REPORTS_PROJECT)/flow/reports/vcd_scopes.tcl || exit 1; \
	done

# $(call ir_level,LEVEL,WORKLOAD,DB,SDC,SPEF,SHARE,MORE) runs one level and workload
ir_level = \
	case $(2) in func) run=workload ;; mbist) run=bist ;; *) echo "no run for $(2)"; exit 1 ;; esac; dump=$(REPORTS_WORK)/sim/$${run}_flat.vcd; begin=""; end=""; \
	if [ "$(2)" = func ]; then \
	    begin=$$(awk '/FIGURE window_start_ns/ {printf "%d", $$3 * 1000}' $(REPORTS_WORK)/sim/$$run.log); \
	    end=$$(awk '/FIGURE window_end_ns/ {printf "%d", $$3 * 1000}' $(REPORTS_WORK)/sim/$$run.log); \
	    note="the $$run run of the bench, $$begin to $$end ps"; \
	else note="the whole $$run run of the bench"; fi; \
	if [ -n "$(IR_ACTIVITY)" ]; then dump=""; fi; \
	rm -rf $(REPORTS_WORK)/ir/$(1)_$(2); \
	env IR_LEVEL=$(1) IR_WORKLOAD=$(2) IR_REPORTS=$(REPORTS_WORK)/ir/$(1)_$(2) IR_SHARE_PCT=$(6) \
	    IR_DB=$(3) IR_SDC=$(4) IR_SPEF=$(5) IR_VCD=$$dump IR_VCD_SCOPE=tororo_smc_tb/dut \
	    IR_VCD_BEGIN=$$begin IR_VCD_END=$$end IR_VCD_NOTE="$$note" IR_ACTIVITY=$(IR_ACTIVITY) $(7) \
	    $(REPORTS_PNR) $(REPORTS_PROJECT)/flow/reports/ir_report.tcl > $(REPORTS_WORK)/ir/$(1)_$(2).log 2>&1; \
	status=$$?; \
	echo; echo "== $(1), $(2) =="; \
	cat $(REPORTS_WORK)/ir/$(1)_$(2)/ir_report.txt 2>/dev/null || grep "^Error" $(REPORTS_WORK)/ir/$(1)_$(2).log; \
	[ $$status -eq 0 ] || echo "$(1) $(2)" >> $(REPORTS_WORK)/ir/failed.txt

REPORTS_ENGINE_DB = $(firstword $(wildcard $(dir $(REPORTS_ENGINE_PLACED))6_final.odb) $(REPORTS_ENGINE_PLACED))
REPORTS_TOP_DB = $(firstword $(wildcard $(dir $(REPORTS_TOP_PLACED))6_final.odb) $(REPORTS_TOP_PLACED))
REPORTS_ENGINE_SPEF = $(if $(filter %6_final.odb,$(REPORTS_ENGINE_DB)),$(dir $(REPORTS_ENGINE_PLACED))6_final.spef,$(REPORTS_WORK)/views/smc_engine.spef)
REPORTS_TOP_SPEF = $(if $(filter %6_final.odb,$(REPORTS_TOP_DB)),$(dir $(REPORTS_TOP_PLACED))6_final.spef,$(REPORTS_WORK)/views/tororo_smc.spef)

ir-report: flat-timing-views $(if $(IR_ACTIVITY),,ir-activity)
	mkdir -p $(REPORTS_WORK)/ir
	rm -f $(REPORTS_WORK)/ir/failed.txt
	@echo "engine $(REPORTS_ENGINE_DB) $(REPORTS_ENGINE_SPEF)"; echo "top $(REPORTS_TOP_DB) $(REPORTS_TOP_SPEF)"
	@for workload in $(IR_WORKLOADS); do \
	    $(call ir_level,engine,$$workload,$(REPORTS_ENGINE_DB),$(REPORTS_PROJECT)/constraints/smc_engine.func.sdc,$(REPORTS_ENGINE_SPEF),0.6); \
	    $(call ir_level,top,$$workload,$(REPORTS_TOP_DB),$(REPORTS_PROJECT)/constraints/tororo_smc.func.sdc,$(REPORTS_TOP_SPEF),1.0,IR_ENGINE_LIB=$(REPORTS_ENGINE_ABSTRACT)/smc_engine_typ.lib IR_ENGINE_POWER=$(REPORTS_WORK)/ir/engine_$$workload/engine_power.tsv); \
	done
	@if [ -f $(REPORTS_WORK)/ir/failed.txt ]; then \
	    echo "ir report FAIL in" $$(paste -sd, $(REPORTS_WORK)/ir/failed.txt); exit 1; \
	else echo "ir report PASS"; fi

# Utilization as the plan defines it, and once a level has a clock tree the
# skew and insertion delay at its registers, per clock and corner
.PHONY: design-figures

# $(call figures_level,NAME,DB,SDC,SPEF,ENGINE_LIB_STEM)
figures_level = \
	for corner in slow fast; do \
	    tree=0; case $(2) in *6_final.odb) tree=1 ;; esac; \
	    engine_lib=""; [ -z "$(5)" ] || engine_lib=$(5)_$$corner.lib; \
	    env FIGURES_NAME=$(1) FIGURES_DB=$(2) FIGURES_SDC=$(3) FIGURES_SPEF=$(4) FIGURES_CORNER=$$corner \
	        FIGURES_CLOCK_TREE=$$tree FIGURES_ENGINE_LIB=$$engine_lib \
	        $(REPORTS_PNR) $(REPORTS_PROJECT)/flow/reports/design_figures.tcl \
	        > $(REPORTS_WORK)/figures/$(1)_$$corner.log 2>&1 \
	        || { tail -5 $(REPORTS_WORK)/figures/$(1)_$$corner.log; exit 1; }; \
	    sed -n '/^figures /,$$p' $(REPORTS_WORK)/figures/$(1)_$$corner.log | grep -v "^wrote\|^read\|^\[" ; \
	done

design-figures: flat-timing-views
	mkdir -p $(REPORTS_WORK)/figures
	@echo "engine: $(REPORTS_ENGINE_DB)"
	@$(call figures_level,smc_engine,$(REPORTS_ENGINE_DB),$(REPORTS_PROJECT)/constraints/smc_engine.func.sdc,$(REPORTS_ENGINE_SPEF),)
	@echo "top: $(REPORTS_TOP_DB)"
	@$(call figures_level,tororo_smc,$(REPORTS_TOP_DB),$(REPORTS_PROJECT)/constraints/tororo_smc.func.sdc,$(REPORTS_TOP_SPEF),$(REPORTS_ENGINE_ABSTRACT)/smc_engine)
