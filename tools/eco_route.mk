# Held-wire route of the credit error ECO: laypnr routes the touched nets of
# the patched top in a scratch session in which every other net is special
# wiring, their wiring is spliced into the patched DEF, and the flow's final
# stage writes the ECO's own variant through GDS.

ECO_ROUTE_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(ECO_ROUTE_PROJECT)/flow/eco/credit_error/route_settings.mk

# A route repeats exactly only at the thread count it was made with.
ECO_ROUTE_THREADS = 4

ECO_ROUTE_SCRIPTS = $(ECO_ROUTE_PROJECT)/flow/eco/credit_error
ECO_ROUTE_BUILD = $(ECO_ROUTE_PROJECT)/build/eco/credit_error
ECO_ROUTE_PATCH_DEF ?= $(ECO_ROUTE_BUILD)/layout/1_patch.def
ECO_ROUTE_TOUCHED ?= $(ECO_ROUTE_BUILD)/layout/touched_nets.tsv
ECO_ROUTE_PLACES ?= $(ECO_ROUTE_BUILD)/layout/touched_places.tsv
ECO_ROUTE_WORK ?= $(ECO_ROUTE_BUILD)/route
ECO_ROUTE_VARIANT ?= credit_error
ECO_ROUTE_FINAL ?= $(ECO_ROUTE_BUILD)/final
ECO_ROUTE_FLOW_WORK = $(ECO_ROUTE_BUILD)/flow
ECO_ROUTE_RESULTS = $(ECO_ROUTE_FLOW_WORK)/results/ihp-sg13g2/tororo_smc/$(ECO_ROUTE_VARIANT)
ECO_ROUTE_RELEASE_DEF = $(TOP_FINAL)/tororo_smc.def
ECO_ROUTE_TECH_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
ECO_ROUTE_DEF_TOOL = python3 $(ECO_ROUTE_SCRIPTS)/route_def.py

ECO_ROUTE_SESSION = env ECO_ROUTE_TOOL_SETTINGS=$(ECO_ROUTE_PROJECT)/tools/eco_route_settings.tcl \
    TECH_LEF=$(ECO_ROUTE_TECH_LEF) SC_LEF=$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
    ENGINE_LEF=$(ENGINE_LEF) ECO_ROUTE_WORK=$(ECO_ROUTE_WORK) ECO_ROUTE_LAYERS=$(ECO_ROUTE_LAYERS) \
    /usr/local/bin/laypnr -threads $(ECO_ROUTE_THREADS) -exit

# $(call eco_route_session,LOG,SCRIPT,SETTINGS) runs one session and fails
# with the end of its log
eco_route_session = env $(3) $(ECO_ROUTE_SESSION) $(ECO_ROUTE_SCRIPTS)/$(2) > $(1) 2>&1 || { tail -20 $(1); exit 1; }

.PHONY: eco-route eco-route-checks eco-route-negative eco-route-spare-access \
    handoff-top-credit-error

eco-route: $(addprefix $(ECO_ROUTE_FINAL)/tororo_smc., def v spef odb gds) $(ECO_ROUTE_WORK)/checks.txt

# the final files alone, for a run that reports the route's checks apart
.PHONY: eco-route-final
eco-route-final: $(addprefix $(ECO_ROUTE_FINAL)/tororo_smc., def v spef odb gds)

# Touched nets against the pins of the patched and the release DEF, and how
# each is routed
$(ECO_ROUTE_WORK)/plan.tsv: $(ECO_ROUTE_PATCH_DEF) $(ECO_ROUTE_TOUCHED) $(ECO_ROUTE_SCRIPTS)/route_def.py
	mkdir -p $(ECO_ROUTE_WORK)
	$(ECO_ROUTE_DEF_TOOL) plan --release $(ECO_ROUTE_RELEASE_DEF) --patched $(ECO_ROUTE_PATCH_DEF) \
	    --touched $(ECO_ROUTE_TOUCHED) --tech-lef $(ECO_ROUTE_TECH_LEF) --top-layer $(ECO_ROUTE_TOP_LAYER) \
	    --output $@.part
	mv $@.part $@

ECO_ROUTE_COMMON = $(ECO_ROUTE_SCRIPTS)/route_common.tcl $(ECO_ROUTE_SCRIPTS)/route_settings.mk \
    $(ECO_ROUTE_PROJECT)/tools/eco_route_settings.tcl

$(ECO_ROUTE_WORK)/scratch.def: $(ECO_ROUTE_WORK)/plan.tsv $(ECO_ROUTE_SCRIPTS)/route.tcl $(ECO_ROUTE_COMMON)
	rm -f $@
	$(call eco_route_session,$(ECO_ROUTE_WORK)/route.log,route.tcl, \
	    ECO_ROUTE_PATCH_DEF=$(ECO_ROUTE_PATCH_DEF) ECO_ROUTE_PLAN=$< ECO_ROUTE_SCRATCH_DEF=$@)
	grep -h -e '^held nets' -e '^touched nets' -e '^route check' -e 'LPN-0001' $(ECO_ROUTE_WORK)/route.log

$(ECO_ROUTE_WORK)/spliced.def: $(ECO_ROUTE_WORK)/scratch.def $(ECO_ROUTE_SCRIPTS)/route_def.py
	$(ECO_ROUTE_DEF_TOOL) splice --patched $(ECO_ROUTE_PATCH_DEF) --scratch $< --plan $(ECO_ROUTE_WORK)/plan.tsv \
	    --tech-lef $(ECO_ROUTE_TECH_LEF) --places $(ECO_ROUTE_PLACES) --output $@.part > $(ECO_ROUTE_WORK)/splice.log
	tail -1 $(ECO_ROUTE_WORK)/splice.log
	mv $@.part $@

# New nets that run into kept wiring are routed again with every other net
# held, and spliced once more
$(ECO_ROUTE_WORK)/conflicts.tsv: $(ECO_ROUTE_WORK)/spliced.def $(ECO_ROUTE_SCRIPTS)/route_conflicts.tcl $(ECO_ROUTE_COMMON)
	rm -f $@
	$(call eco_route_session,$(ECO_ROUTE_WORK)/conflicts.log,route_conflicts.tcl, \
	    ECO_ROUTE_SPLICED_DEF=$< ECO_ROUTE_PLAN=$(ECO_ROUTE_WORK)/plan.tsv ECO_ROUTE_CONFLICT_PLAN=$@)
	grep -h '^conflicts' $(ECO_ROUTE_WORK)/conflicts.log

$(ECO_ROUTE_WORK)/respliced.def: $(ECO_ROUTE_WORK)/conflicts.tsv $(ECO_ROUTE_SCRIPTS)/route.tcl $(ECO_ROUTE_SCRIPTS)/route_def.py
	rm -f $@ $(ECO_ROUTE_WORK)/rescratch.def
	if grep -qv '^#' $<; then \
	    $(call eco_route_session,$(ECO_ROUTE_WORK)/reroute.log,route.tcl, \
	        ECO_ROUTE_PATCH_DEF=$(ECO_ROUTE_WORK)/spliced.def ECO_ROUTE_PLAN=$< \
	        ECO_ROUTE_SCRATCH_DEF=$(ECO_ROUTE_WORK)/rescratch.def) && \
	    grep -h -e '^held nets' -e '^touched nets' -e '^route check' $(ECO_ROUTE_WORK)/reroute.log && \
	    $(ECO_ROUTE_DEF_TOOL) splice --patched $(ECO_ROUTE_WORK)/spliced.def --scratch $(ECO_ROUTE_WORK)/rescratch.def \
	        --plan $< --tech-lef $(ECO_ROUTE_TECH_LEF) --places $(ECO_ROUTE_PLACES) --output $@.part \
	        > $(ECO_ROUTE_WORK)/resplice.log && tail -1 $(ECO_ROUTE_WORK)/resplice.log && mv $@.part $@; \
	else \
	    cp $(ECO_ROUTE_WORK)/spliced.def $@; \
	fi

# The router's checks on the whole spliced top, then the database of the
# fill stage of the ECO's variant, with release 1.3's constraints
$(ECO_ROUTE_RESULTS)/6_1_fill.odb: $(ECO_ROUTE_WORK)/respliced.def $(ECO_ROUTE_SCRIPTS)/route_final.tcl $(ECO_ROUTE_COMMON)
	mkdir -p $(ECO_ROUTE_RESULTS)
	rm -f $@
	$(call eco_route_session,$(ECO_ROUTE_WORK)/final.log,route_final.tcl, \
	    ECO_ROUTE_SPLICED_DEF=$< ECO_ROUTE_TOUCHED=$(ECO_ROUTE_TOUCHED) ECO_ROUTE_CHECK_DIR=$(ECO_ROUTE_WORK) \
	    ECO_ROUTE_FILL_DB=$@)
	grep -h '^final check' $(ECO_ROUTE_WORK)/final.log
	cp $(TOP_RESULTS)/6_1_fill.sdc $(ECO_ROUTE_RESULTS)/6_1_fill.sdc

# The flow's final stage on the ECO's variant: report, DEF, netlist, SPEF,
# and the GDS merged with the engine's
ECO_ROUTE_FLOW = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(ECO_ROUTE_FLOW_WORK) \
    FLOW_VARIANT=$(ECO_ROUTE_VARIANT) OPENROAD_EXE=/usr/local/bin/laypnr NUM_CORES=$(ECO_ROUTE_THREADS) \
    ENGINE_LEF=$(ENGINE_LEF) ENGINE_SLOW_LIB=$(ENGINE_SLOW_LIB) ENGINE_FAST_LIB=$(ENGINE_FAST_LIB) \
    ENGINE_GDS=$(ENGINE_GDS)

$(ECO_ROUTE_RESULTS)/6_final.def: $(ECO_ROUTE_RESULTS)/6_1_fill.odb
	$(ECO_ROUTE_FLOW) do-6_report

$(ECO_ROUTE_RESULTS)/6_final.gds: $(ECO_ROUTE_RESULTS)/6_final.def $(wildcard $(ENGINE_GDS))
	$(ECO_ROUTE_FLOW) do-gds

$(addprefix $(ECO_ROUTE_FINAL)/tororo_smc., def v spef odb): $(ECO_ROUTE_FINAL)/tororo_smc.%: $(ECO_ROUTE_RESULTS)/6_final.def
	mkdir -p $(ECO_ROUTE_FINAL)
	cp $(ECO_ROUTE_RESULTS)/6_final.$* $@

$(ECO_ROUTE_FINAL)/tororo_smc.gds: $(ECO_ROUTE_RESULTS)/6_final.gds
	mkdir -p $(ECO_ROUTE_FINAL)
	cp $< $@

# The final DEF against release 1.3's: components, held nets, old wiring of
# nets that gain a load, layers above the ECO's, and the rerouted nets
# against the touched ones
ECO_ROUTE_CHECK = $(ECO_ROUTE_DEF_TOOL) check --release $(ECO_ROUTE_RELEASE_DEF) --touched $(ECO_ROUTE_TOUCHED) \
    --tech-lef $(ECO_ROUTE_TECH_LEF) --top-layer $(ECO_ROUTE_TOP_LAYER)

eco-route-checks: $(ECO_ROUTE_WORK)/checks.txt

$(ECO_ROUTE_WORK)/checks.txt: $(ECO_ROUTE_FINAL)/tororo_smc.def $(ECO_ROUTE_TOUCHED) $(ECO_ROUTE_SCRIPTS)/route_def.py
	$(ECO_ROUTE_CHECK) --final $< --rerouted $(ECO_ROUTE_WORK)/rerouted_nets.txt > $@.part; \
	    status=$$?; cat $@.part; test $$status -eq 0
	mv $@.part $@

# Negative runs of the checks: broken copies of the final DEF, which the
# DEF checks must fail, and of the spliced DEF, which the router's checks
# must fail. Each fault names the line that must report it.
ECO_ROUTE_NEGATIVE = $(ECO_ROUTE_WORK)/negative
ECO_ROUTE_DEF_FAULTS = held-wire:'^held nets: FAIL' held-wire:'^rerouted nets: FAIL' \
    branch-wire:'^loads gained: FAIL' component:'^components: FAIL' \
    upper-layer:'^above $(ECO_ROUTE_TOP_LAYER): FAIL' upper-layer:'^new wiring layers: FAIL'
ECO_ROUTE_LAYOUT_FAULTS = short:'^final check: [1-9][0-9]* design rule violations, [1-9]' \
    antenna:'^final check: [1-9][0-9]* antenna violations'

eco-route-negative: $(ECO_ROUTE_FINAL)/tororo_smc.def $(ECO_ROUTE_WORK)/spliced.def
	rm -rf $(ECO_ROUTE_NEGATIVE)
	mkdir -p $(ECO_ROUTE_NEGATIVE)
	for entry in $(ECO_ROUTE_DEF_FAULTS); do \
	    fault=$${entry%%:*}; pattern=$${entry#*:}; \
	    if [ ! -f $(ECO_ROUTE_NEGATIVE)/$$fault.txt ]; then \
	        $(ECO_ROUTE_DEF_TOOL) damage --input $(ECO_ROUTE_FINAL)/tororo_smc.def --release $(ECO_ROUTE_RELEASE_DEF) \
	            --touched $(ECO_ROUTE_TOUCHED) --fault $$fault --output $(ECO_ROUTE_NEGATIVE)/$$fault.def || exit 1; \
	        if $(ECO_ROUTE_CHECK) --final $(ECO_ROUTE_NEGATIVE)/$$fault.def \
	            --rerouted $(ECO_ROUTE_NEGATIVE)/$$fault.rerouted.txt > $(ECO_ROUTE_NEGATIVE)/$$fault.txt; then \
	            echo "eco-route-negative: the checks passed the copy with fault $$fault"; exit 1; fi; \
	    fi; \
	    grep -E "$$pattern" $(ECO_ROUTE_NEGATIVE)/$$fault.txt \
	        || { echo "eco-route-negative: fault $$fault not reported as $$pattern"; exit 1; }; \
	done
	for entry in $(ECO_ROUTE_LAYOUT_FAULTS); do \
	    fault=$${entry%%:*}; pattern=$${entry#*:}; \
	    mkdir -p $(ECO_ROUTE_NEGATIVE)/$$fault; \
	    $(ECO_ROUTE_DEF_TOOL) damage --input $(ECO_ROUTE_WORK)/spliced.def --release $(ECO_ROUTE_RELEASE_DEF) \
	        --touched $(ECO_ROUTE_TOUCHED) --fault $$fault --output $(ECO_ROUTE_NEGATIVE)/$$fault.def || exit 1; \
	    if env ECO_ROUTE_SPLICED_DEF=$(ECO_ROUTE_NEGATIVE)/$$fault.def ECO_ROUTE_TOUCHED=$(ECO_ROUTE_TOUCHED) \
	        ECO_ROUTE_CHECK_DIR=$(ECO_ROUTE_NEGATIVE)/$$fault ECO_ROUTE_FILL_DB=$(ECO_ROUTE_NEGATIVE)/$$fault.odb \
	        $(ECO_ROUTE_SESSION) $(ECO_ROUTE_SCRIPTS)/route_final.tcl > $(ECO_ROUTE_NEGATIVE)/$$fault.log 2>&1; then \
	        echo "eco-route-negative: the router's checks passed the copy with fault $$fault"; exit 1; fi; \
	    grep -E "$$pattern" $(ECO_ROUTE_NEGATIVE)/$$fault.log \
	        || { echo "eco-route-negative: fault $$fault not reported as $$pattern"; tail -5 $(ECO_ROUTE_NEGATIVE)/$$fault.log; exit 1; }; \
	done
	@echo "eco-route-negative: PASS"

# Free spare outputs of release 1.3 that the route can reach with every
# release net held, for the patch's choice of spares
ECO_ROUTE_ACCESS = $(ECO_ROUTE_BUILD)/route/spare_access.tsv

eco-route-spare-access: $(ECO_ROUTE_ACCESS)

$(ECO_ROUTE_ACCESS): $(ECO_ROUTE_RELEASE_DEF) $(ECO_ROUTE_SCRIPTS)/route_access.tcl $(ECO_ROUTE_COMMON)
	mkdir -p $(dir $@)
	$(call eco_route_session,$(ECO_ROUTE_BUILD)/route/access.log,route_access.tcl, \
	    ECO_ROUTE_RELEASE_DEF=$(ECO_ROUTE_RELEASE_DEF) ECO_ROUTE_ACCESS=$@.part)
	grep -h '^spare access' $(ECO_ROUTE_BUILD)/route/access.log
	mv $@.part $@

# Hand-off views of the ECO top, by the rules of the top's own
handoff-top-credit-error: $(addprefix $(ECO_ROUTE_FINAL)/tororo_smc., def v spef odb gds)
	$(call handoff_top_level,top_credit_error,$(ECO_ROUTE_RESULTS)/6_final.odb,$(ECO_ROUTE_FINAL),handoff-top-credit-error)

.PHONY: handoff-views-top-credit-error
handoff-views-top-credit-error:
	$(call handoff_commit,top_credit_error,tororo_smc,handoff-top-credit-error)

# Timing after the route: the same ends and sessions as before it, on the
# ECO top's final database with the extraction that its final stage wrote,
# scaled to sign-off's corners
.PHONY: eco-timing-routed
eco-timing-routed: $(ECO_PATCH_DIR)/timing_after_route.rpt

$(ECO_PATCH_DIR)/routed_slow.spef $(ECO_PATCH_DIR)/routed_fast.spef: $(ECO_PATCH_DIR)/routed_%.spef: \
    $(ECO_ROUTE_FINAL)/tororo_smc.spef $(ECO_ROUTE_PROJECT)/flow/common/scale_spef.py
	python3 $(ECO_ROUTE_PROJECT)/flow/common/scale_spef.py $< $@.part \
	    $(if $(filter slow,$*),$(ECO_SLOW_FACTOR),$(ECO_FAST_FACTOR))
	mv $@.part $@

$(foreach corner,slow fast,$(foreach mode,$(ECO_TIMING_MODES),\
    $(eval $(call eco_timing_rule,routed,$(corner),$(mode),$(ECO_ROUTE_FINAL)/tororo_smc.odb))))

ECO_ROUTED_TIMING_FILES = $(foreach stage,release routed,$(foreach corner,slow fast,$(foreach mode,$(ECO_TIMING_MODES),\
    $(ECO_PATCH_DIR)/timing_$(stage)_$(corner)_$(mode).txt)))

$(ECO_PATCH_DIR)/timing_after_route.rpt: $(ECO_ROUTED_TIMING_FILES) $(ECO_PATCH_SCRIPTS)/timing_report.py
	rm -f $@
	python3 $(ECO_PATCH_SCRIPTS)/timing_report.py $(ECO_PATCH_DIR) "$(ECO_TIMING_MODES)" $(ECO_ROUTED_SETUP_FLOOR) \
	    $(ECO_ROUTED_HOLD_FLOOR) $(ECO_ROUTED_HOLD_FLOOR) $@.part routed || { mv $@.part $@.failed; exit 1; }
	mv $@.part $@
