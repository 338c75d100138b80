# The project's own reports across the levels: flat timing, the IR and
# current-density report, and the design figures. laypnr runs the scripts
# in flow/reports, except the IR solver below. Each level is taken at its
# final database once it has one, and at its placement before.

REPORTS_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
REPORTS_WORK ?= $(REPORTS_PROJECT)/build/reports
REPORTS_PNR = /usr/local/bin/laypnr -threads 4 -exit
REPORTS_SRAM_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# Final views, as each level's final target writes them
REPORTS_ENGINE_FINAL ?= $(REPORTS_PROJECT)/build/engine/final
REPORTS_TOP_FINAL ?= $(REPORTS_PROJECT)/build/top/final
REPORTS_SIGNOFF ?= $(REPORTS_PROJECT)/build/signoff
REPORTS_SIGNOFF_ENGINE ?= $(REPORTS_SIGNOFF)/smc_engine
REPORTS_SIGNOFF_TOP ?= $(REPORTS_SIGNOFF)/tororo_smc

# Placed databases, used until a level is final
REPORTS_ENGINE_PLACED ?= $(REPORTS_PROJECT)/build/engine/place/results/ihp-sg13g2/smc_engine/base/3_place.odb
REPORTS_TOP_PLACED ?= $(REPORTS_PROJECT)/build/top/flow/results/ihp-sg13g2/tororo_smc/base/3_place.odb
REPORTS_ENGINE_ABSTRACT ?= $(REPORTS_PROJECT)/build/engine/abstract

.PHONY: flat-timing flat-timing-views clock-report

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

# $(call reports_views,LEVEL,FINAL_FOLDER,CORNER,RESULTS,SIGNOFF_FOLDER) sets
# netlist and spef for one level in the shell: the final netlist with
# sign-off's extraction of the corner when that is newer, else the final
# SPEF (or the flow's own beside the final database), else the placed views
reports_views = \
	if [ -f $(2)/$(1).v ]; then \
	    netlist=$(2)/$(1).v; spef=$(2)/$(1).spef; \
	    [ -f $$spef ] || spef=$(4)/6_final.spef; \
	    for extracted in $(5)/parasitics/$(3)_*.spef; do \
	        if [ -f $$extracted ] && [ $$extracted -nt $$netlist ]; then spef=$$extracted; fi; \
	    done; \
	else \
	    netlist=$(REPORTS_WORK)/views/$(1).v; spef=$(REPORTS_WORK)/views/$(1).spef; \
	fi

FLAT_MODES ?= func shift mbist
FLAT_CORNERS ?= slow fast
# Release 1.3's bounds on the whole block: release 1.2's flat setup less
# 0.05 ns, and the plan's hold bound
FLAT_SETUP_MIN_NS ?= 0.562
FLAT_HOLD_MIN_NS ?= 0.04

# Setup and hold of every mode and corner, one session each; every session
# runs, and the target fails if any of them failed or missed
flat-timing: flat-timing-views
	mkdir -p $(REPORTS_WORK)/flat
	rm -f $(REPORTS_WORK)/flat/summary.txt $(REPORTS_WORK)/flat/arrival.txt $(REPORTS_WORK)/flat/failed.txt
	@for corner in $(FLAT_CORNERS); do \
	    $(call reports_views,smc_engine,$(REPORTS_ENGINE_FINAL),$${corner},$(dir $(REPORTS_ENGINE_PLACED)),$(REPORTS_SIGNOFF_ENGINE)); \
	    engine_netlist=$$netlist; engine_spef=$$spef; \
	    $(call reports_views,tororo_smc,$(REPORTS_TOP_FINAL),$${corner},$(dir $(REPORTS_TOP_PLACED)),$(REPORTS_SIGNOFF_TOP)); \
	    top_netlist=$$netlist; top_spef=$$spef; \
	    clock_tree=0; \
	    if [ -f $(REPORTS_ENGINE_FINAL)/smc_engine.v ] && [ -f $(REPORTS_TOP_FINAL)/tororo_smc.v ]; then clock_tree=1; fi; \
	    echo "flat $$corner: top $$top_netlist $$top_spef, engine $$engine_netlist $$engine_spef, clock tree $$clock_tree"; \
	    for mode in $(FLAT_MODES); do \
	        rm -rf $(REPORTS_WORK)/flat/$${mode}_$$corner; \
	        env PROJECT_DIR=$(REPORTS_PROJECT) FLAT_MODE=$$mode FLAT_CORNER=$$corner \
	            FLAT_REPORTS=$(REPORTS_WORK)/flat/$${mode}_$$corner FLAT_CLOCK_TREE=$$clock_tree \
	            FLAT_SETUP_MIN_NS=$(FLAT_SETUP_MIN_NS) FLAT_HOLD_MIN_NS=$(FLAT_HOLD_MIN_NS) \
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

# Clock arrival by branch, engine crossbar pins against the engine's
# budgets and the top's hold buffers by place, on the same views as flat
# timing, one corner a session
CLOCK_CORNERS ?= slow fast
CLOCK_MODES ?= func shift mbist
CLOCK_ENGINE_DELAY = $(shell sed -n 's/^export TOP_ENGINE_CLOCK_NS = //p' $(REPORTS_PROJECT)/flow/top/config.mk)
CLOCK_ENGINE_FAST_DELAY = $(shell sed -n 's/^export TOP_ENGINE_CLOCK_FAST_NS = //p' $(REPORTS_PROJECT)/flow/top/config.mk)
CLOCK_BLOCK_LATENCY = $(shell sed -n 's/^export TOP_BLOCK_LATENCY_NS = //p' $(REPORTS_PROJECT)/flow/top/config.mk)
CLOCK_BLOCK_FAST_LATENCY = $(shell sed -n 's/^export TOP_BLOCK_LATENCY_FAST_NS = //p' $(REPORTS_PROJECT)/flow/top/config.mk)
clock-report: flat-timing-views
	mkdir -p $(REPORTS_WORK)/clock
	rm -f $(REPORTS_WORK)/clock/failed.txt
	@test -n "$(CLOCK_ENGINE_DELAY)" || { echo "flow/top/config.mk sets no TOP_ENGINE_CLOCK_NS"; exit 1; }
	@test -n "$(CLOCK_ENGINE_FAST_DELAY)" || { echo "flow/top/config.mk sets no TOP_ENGINE_CLOCK_FAST_NS"; exit 1; }
	@test -n "$(CLOCK_BLOCK_LATENCY)" -a -n "$(CLOCK_BLOCK_FAST_LATENCY)" || { echo "flow/top/config.mk sets no TOP_BLOCK_LATENCY_NS"; exit 1; }
	@for corner in $(CLOCK_CORNERS); do \
	    $(call reports_views,smc_engine,$(REPORTS_ENGINE_FINAL),$${corner},$(dir $(REPORTS_ENGINE_PLACED)),$(REPORTS_SIGNOFF_ENGINE)); \
	    engine_netlist=$$netlist; engine_spef=$$spef; \
	    $(call reports_views,tororo_smc,$(REPORTS_TOP_FINAL),$${corner},$(dir $(REPORTS_TOP_PLACED)),$(REPORTS_SIGNOFF_TOP)); \
	    rm -rf $(REPORTS_WORK)/clock/$$corner; \
	    echo "clock report $$corner: top $$netlist $$spef, engine $$engine_netlist $$engine_spef"; \
	    for mode in $(CLOCK_MODES); do \
	        env PROJECT_DIR=$(REPORTS_PROJECT) CLOCK_CORNER=$$corner CLOCK_MODE=$$mode \
	            CLOCK_REPORTS=$(REPORTS_WORK)/clock/$$corner/$$mode \
	            TOP_NETLIST=$$netlist TOP_SPEF=$$spef ENGINE_NETLIST=$$engine_netlist ENGINE_SPEF=$$engine_spef \
	            TOP_ENGINE_CLOCK_NS=$(CLOCK_ENGINE_DELAY) TOP_ENGINE_CLOCK_FAST_NS=$(CLOCK_ENGINE_FAST_DELAY) \
	            TOP_BLOCK_LATENCY_NS=$(CLOCK_BLOCK_LATENCY) TOP_BLOCK_LATENCY_FAST_NS=$(CLOCK_BLOCK_FAST_LATENCY) \
	            $(REPORTS_PNR) $(REPORTS_PROJECT)/flow/reports/clock_report.tcl \
	            > $(REPORTS_WORK)/clock/$${corner}_$$mode.log 2>&1 \
	            || echo "$$corner $$mode" >> $(REPORTS_WORK)/clock/failed.txt; \
	        grep "^Error\|^clock report .*: \(PASS\|FAIL\)" $(REPORTS_WORK)/clock/$${corner}_$$mode.log; \
	        tail -n 1 $(REPORTS_WORK)/clock/$$corner/$$mode/engine_ports.txt 2>/dev/null; \
	    done; \
	    cat $(REPORTS_WORK)/clock/$$corner/func/arrival.txt $(REPORTS_WORK)/clock/$$corner/func/hold_buffers.txt 2>/dev/null; \
	done
	@if [ -f $(REPORTS_WORK)/clock/failed.txt ]; then \
	    echo "clock report FAIL in" $$(paste -sd, $(REPORTS_WORK)/clock/failed.txt); exit 1; \
	else echo "clock report PASS"; fi

# IR drop and current density of both levels in the workload and in memory
# BIST. The solver is sign-off's (openroad's analyze_power_grid), because
# laypnr's own solver models the rails and pins differently and gave 2.97
# against sign-off's 1.78 mV on the engine with the same power, sources and
# resistances. In the workload each level takes sign-off's instance powers,
# so its figures are sign-off's. BIST power comes from the bench's bist
# dump, renamed to the netlists' flat names, instance by instance at the
# typical corner as sign-off takes it, and the top counts each engine copy
# at its own figure.
REPORTS_POPPY = poppy sim -f $(REPORTS_WORK)/sim/files.f --top tororo_smc_tb +period_ns=7.5
REPORTS_SOLVER = openroad -no_splash -threads 4 -exit
IR_LEFT_OUT ?=
IR_PLATFORM_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef
IR_LEFS = $(IR_PLATFORM_LEF)/sg13g2_tech.lef $(IR_PLATFORM_LEF)/sg13g2_stdcell.lef \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef \
	$(IR_PLATFORM_LEF)/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
IR_ENGINE_DEF ?= $(REPORTS_ENGINE_FINAL)/smc_engine.def
REPORTS_ENGINE_DB = $(firstword $(wildcard $(dir $(REPORTS_ENGINE_PLACED))6_final.odb) $(REPORTS_ENGINE_PLACED))
REPORTS_TOP_DB = $(firstword $(wildcard $(dir $(REPORTS_TOP_PLACED))6_final.odb) $(REPORTS_TOP_PLACED))
REPORTS_ENGINE_SPEF = $(if $(filter %6_final.odb,$(REPORTS_ENGINE_DB)),$(dir $(REPORTS_ENGINE_PLACED))6_final.spef,$(REPORTS_WORK)/views/smc_engine.spef)
REPORTS_TOP_SPEF = $(if $(filter %6_final.odb,$(REPORTS_TOP_DB)),$(dir $(REPORTS_TOP_PLACED))6_final.spef,$(REPORTS_WORK)/views/tororo_smc.spef)
IR_TOP_DEF ?= $(REPORTS_TOP_FINAL)/tororo_smc.def

.PHONY: ir-activity ir-power ir-signoff-power ir-report ir-grid

# The bench and the RTL that give the BIST activity, as a prefix of rtl/,
# tb/ and model/; an ECO names its patched copy
IR_SOURCES ?=

ir-activity:
	mkdir -p $(REPORTS_WORK)/sim
	{ echo +define+FUNCTIONAL; grep -o '"rtl/[^"]*\.sv"' design.json | tr -d '"' | sed 's|^|$(IR_SOURCES)|'; \
	  ls $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
	     $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	     $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	     $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
	     $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v; \
	  echo $(IR_SOURCES)model/smc_model_pkg.sv; echo $(IR_SOURCES)tb/smc_tb_pkg.sv; \
	  echo $(IR_SOURCES)tb/smc_tb_axi.sv; echo $(IR_SOURCES)tb/tororo_smc_tb.sv; \
	} > $(REPORTS_WORK)/sim/files.f
	$(REPORTS_POPPY) +test=bist -vcd $(REPORTS_WORK)/sim/bist.vcd > $(REPORTS_WORK)/sim/bist.log 2>&1 \
	    || { tail -5 $(REPORTS_WORK)/sim/bist.log; exit 1; }
	grep -q "^BENCH PASS" $(REPORTS_WORK)/sim/bist.log || { echo "bist: no BENCH PASS"; exit 1; }
	env VCD_DESIGN_SCOPE=tororo_smc_tb.dut VCD_IN=$(REPORTS_WORK)/sim/bist.vcd VCD_OUT=$(REPORTS_WORK)/sim/bist_flat.vcd \
	    $(REPORTS_PNR) $(REPORTS_PROJECT)/flow/reports/vcd_scopes.tcl

# BIST instance powers: the engine first, whose copies' figures the top takes
ir-power: flat-timing-views ir-activity
	rm -rf $(REPORTS_WORK)/ir/power/engine $(REPORTS_WORK)/ir/power/top
	mkdir -p $(REPORTS_WORK)/ir/power
	env IR_LEVEL=engine IR_REPORTS=$(REPORTS_WORK)/ir/power/engine IR_DB=$(REPORTS_ENGINE_DB) \
	    IR_SDC=$(REPORTS_PROJECT)/constraints/smc_engine.mbist.sdc IR_SPEF=$(REPORTS_ENGINE_SPEF) \
	    IR_VCD=$(REPORTS_WORK)/sim/bist_flat.vcd IR_VCD_SCOPE=tororo_smc_tb/dut IR_VCD_BEGIN= IR_VCD_END= \
	    IR_VCD_NOTE="the whole bist run of the bench" \
	    $(REPORTS_PNR) $(REPORTS_PROJECT)/flow/reports/ir_power.tcl > $(REPORTS_WORK)/ir/power/engine.log 2>&1 \
	    || { tail -5 $(REPORTS_WORK)/ir/power/engine.log; exit 1; }
	env IR_LEVEL=top IR_REPORTS=$(REPORTS_WORK)/ir/power/top IR_DB=$(REPORTS_TOP_DB) \
	    IR_SDC=$(REPORTS_PROJECT)/constraints/tororo_smc.mbist.sdc IR_SPEF=$(REPORTS_TOP_SPEF) \
	    IR_ENGINE_LIB=$(REPORTS_ENGINE_ABSTRACT)/smc_engine_typ.lib IR_ENGINE_POWER=$(REPORTS_WORK)/ir/power/engine/engine_power.tsv \
	    IR_VCD=$(REPORTS_WORK)/sim/bist_flat.vcd IR_VCD_SCOPE=tororo_smc_tb/dut IR_VCD_BEGIN= IR_VCD_END= \
	    IR_VCD_NOTE="the whole bist run of the bench" \
	    $(REPORTS_PNR) $(REPORTS_PROJECT)/flow/reports/ir_power.tcl > $(REPORTS_WORK)/ir/power/top.log 2>&1 \
	    || { tail -5 $(REPORTS_WORK)/ir/power/top.log; exit 1; }
	@grep -h "^power" $(REPORTS_WORK)/ir/power/engine.log $(REPORTS_WORK)/ir/power/top.log

# Sign-off's workload powers: its instance table of each level, and at the
# top every engine copy at the engine's own sign-off figure. They are copied,
# so that a sign-off run that empties its folder leaves the last ones here.
IR_SIGNOFF_ENGINE ?= $(REPORTS_SIGNOFF_ENGINE)
IR_SIGNOFF_TOP ?= $(REPORTS_SIGNOFF_TOP)

ir-signoff-power:
	mkdir -p $(REPORTS_WORK)/ir/power
	cp $(IR_SIGNOFF_ENGINE)/power/instances.tsv $(REPORTS_WORK)/ir/power/signoff_engine.tsv
	cp $(IR_SIGNOFF_TOP)/power/instances.tsv $(REPORTS_WORK)/ir/power/signoff_top.tsv
	python3 -c "import json; watts = json.load(open('$(IR_SIGNOFF_ENGINE)/report.json'))['figures']['power_mw'] / 1e3; \
	    print('instance\tcell\ttotal_w'); [print(f'u_engine{n}\tsmc_engine\t{watts}') for n in range(4)]" \
	    > $(REPORTS_WORK)/ir/power/signoff_engines.tsv

IR_ENGINE_FUNC_POWER = $(REPORTS_WORK)/ir/power/signoff_engine.tsv
IR_TOP_FUNC_POWER = $(REPORTS_WORK)/ir/power/signoff_top.tsv $(REPORTS_WORK)/ir/power/signoff_engines.tsv

# $(call ir_level,LEVEL,WORKLOAD,DEF,SHARE,POWER TABLES,POWER NOTE,CONFIG,MORE)
ir_level = \
	rm -rf $(REPORTS_WORK)/ir/$(1)_$(2); \
	env IR_LEVEL=$(1) IR_WORKLOAD=$(2) IR_REPORTS=$(REPORTS_WORK)/ir/$(1)_$(2) IR_SHARE_PCT=$(4) \
	    IR_LEFS="$(IR_LEFS) $(if $(filter top,$(1)),$(REPORTS_ENGINE_ABSTRACT)/smc_engine.lef)" \
	    IR_DEF=$(3) IR_POWER="$(5)" IR_POWER_NOTE="$(6)" IR_CONFIG=$(7) IR_LEFT_OUT=$(IR_LEFT_OUT) $(8) \
	    $(REPORTS_SOLVER) $(REPORTS_PROJECT)/flow/reports/ir_report.tcl > $(REPORTS_WORK)/ir/$(1)_$(2).log 2>&1; \
	status=$$?; \
	echo; echo "== $(1), $(2) =="; \
	cat $(REPORTS_WORK)/ir/$(1)_$(2)/ir_report.txt 2>/dev/null; grep "^Error" $(REPORTS_WORK)/ir/$(1)_$(2).log; \
	[ $$status -eq 0 ] || echo "$(1) $(2)" >> $(REPORTS_WORK)/ir/failed.txt

IR_ENGINE_CONFIG = $(REPORTS_PROJECT)/signoff/smc_engine.toml
IR_TOP_CONFIG = $(REPORTS_PROJECT)/signoff/tororo_smc.toml
IR_FUNC_NOTE = sign-off's power run of the workload
IR_MBIST_NOTE = the whole bist run of the bench

# Both levels, every workload, each its own target, so that make -j runs
# them side by side; each run goes on after a failure and the report fails
# if any did
IR_RUNS = ir-engine-func ir-engine-mbist ir-top-func ir-top-mbist
.PHONY: ir-start $(IR_RUNS)

ir-start:
	mkdir -p $(REPORTS_WORK)/ir
	rm -f $(REPORTS_WORK)/ir/failed.txt
	@echo "engine $(IR_ENGINE_DEF)"; echo "top $(IR_TOP_DEF)"

ir-engine-func: ir-start ir-signoff-power
	@$(call ir_level,engine,func,$(IR_ENGINE_DEF),0.6,$(IR_ENGINE_FUNC_POWER),$(IR_FUNC_NOTE),$(IR_ENGINE_CONFIG))

ir-engine-mbist: ir-start ir-power
	@$(call ir_level,engine,mbist,$(IR_ENGINE_DEF),0.6,$(REPORTS_WORK)/ir/power/engine/instances.tsv,$(IR_MBIST_NOTE),$(IR_ENGINE_CONFIG))

ir-top-func: ir-start ir-signoff-power
	@$(call ir_level,top,func,$(IR_TOP_DEF),1.0,$(IR_TOP_FUNC_POWER),$(IR_FUNC_NOTE),$(IR_TOP_CONFIG))

ir-top-mbist: ir-start ir-power
	@$(call ir_level,top,mbist,$(IR_TOP_DEF),1.0,$(REPORTS_WORK)/ir/power/top/instances.tsv,$(IR_MBIST_NOTE),$(IR_TOP_CONFIG))

ir-report: $(IR_RUNS)
	@if [ -f $(REPORTS_WORK)/ir/failed.txt ]; then \
	    echo "ir report FAIL in" $$(paste -sd, $(REPORTS_WORK)/ir/failed.txt); exit 1; \
	else echo "ir report PASS"; fi

# Worst drop of the top's rails in both workloads on any top layout, for
# judging grid changes: make ir-grid IR_GRID=path/to/tororo_smc.def (or a
# flow database, which is written out as DEF first). The BIST powers come
# from the last ir-power run.
IR_GRID ?= $(IR_TOP_DEF)

ir-grid: ir-signoff-power
	mkdir -p $(REPORTS_WORK)/ir/grid
	test -f $(REPORTS_WORK)/ir/power/top/instances.tsv || $(MAKE) -f $(firstword $(MAKEFILE_LIST)) ir-power REPORTS_WORK=$(REPORTS_WORK)
	@def=$(IR_GRID); \
	case $$def in *.odb) \
	    echo 'read_db $$::env(GRID_DB); write_def $$::env(GRID_DEF)' > $(REPORTS_WORK)/ir/grid/to_def.tcl; \
	    env GRID_DB=$$def GRID_DEF=$(REPORTS_WORK)/ir/grid/grid.def $(REPORTS_PNR) $(REPORTS_WORK)/ir/grid/to_def.tcl \
	        > $(REPORTS_WORK)/ir/grid/to_def.log 2>&1 || { tail -5 $(REPORTS_WORK)/ir/grid/to_def.log; exit 1; }; \
	    def=$(REPORTS_WORK)/ir/grid/grid.def ;; esac; \
	for workload in func mbist; do \
	    if [ $$workload = func ]; then power="$(IR_TOP_FUNC_POWER)"; else power=$(REPORTS_WORK)/ir/power/top/instances.tsv; fi; \
	    env IR_LEVEL=top IR_WORKLOAD=$$workload IR_REPORTS=$(REPORTS_WORK)/ir/grid/$$workload IR_SHARE_PCT=1.0 IR_QUICK=1 \
	        IR_LEFS="$(IR_LEFS) $(REPORTS_ENGINE_ABSTRACT)/smc_engine.lef" IR_DEF=$$def IR_POWER="$$power" \
	        IR_POWER_NOTE=$$workload IR_CONFIG=$(IR_TOP_CONFIG) \
	        $(REPORTS_SOLVER) $(REPORTS_PROJECT)/flow/reports/ir_report.tcl > $(REPORTS_WORK)/ir/grid/$$workload.log 2>&1; \
	    grep "^ir top.*\(: V\|power \|sha256 of its\|ESTIMATE\)" $(REPORTS_WORK)/ir/grid/$$workload.log || grep "^Error" $(REPORTS_WORK)/ir/grid/$$workload.log; \
	done

# Utilization as the plan defines it, and once a level has a clock tree the
# skew and insertion delay at its registers, per clock and corner
.PHONY: design-figures

# $(call figures_level,NAME,DB,SDC,SPEF,ENGINE_LIB_STEM)
figures_level = \
	for corner in slow fast; do \
	    tree=0; case $(2) in *6_final.odb|*/final/*.odb) tree=1 ;; esac; \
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
