# Synthesis with gatesyn and equivalence with eqcheck

SYNTH_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SYNTH_DIR ?= $(SYNTH_PROJECT)/build/synth
EQ_DIR ?= $(SYNTH_PROJECT)/build/eq
SYNTH_RTL = $(wildcard $(SYNTH_PROJECT)/rtl/*.sv)
SYNTH_INPUTS = $(SYNTH_RTL) $(SYNTH_PROJECT)/tools/synth.tcl $(SYNTH_PROJECT)/constraints/dont_use.txt

# netlist of the engine placed with its chains, for the second proof
ENGINE_PLACED_DB ?= $(SYNTH_PROJECT)/build/engine/place/results/ihp-sg13g2/smc_engine/base/3_place.odb
ENGINE_SCAN_NETLIST ?= $(EQ_DIR)/smc_engine_place.v

.PHONY: synth-engine synth-top equivalence-engine equivalence-engine-scan

# $(call synth_level,TOP) runs the synthesis script; a failed run leaves no netlist
define synth_level
	rm -f $(SYNTH_DIR)/$(1)/$(1).v
	mkdir -p $(SYNTH_DIR)/$(1)
	cd $(SYNTH_PROJECT) && gatesyn tools/synth.tcl $(1) $(SYNTH_DIR)/$(1) \
		> $(SYNTH_DIR)/$(1).log 2>&1 || { tail -20 $(SYNTH_DIR)/$(1).log; exit 1; }
	grep -E 'FLOW-040|FLOW-046' $(SYNTH_DIR)/$(1).log
endef

$(SYNTH_DIR)/smc_engine/smc_engine.v: $(SYNTH_INPUTS) $(SYNTH_PROJECT)/constraints/smc_engine.func.sdc \
    $(SYNTH_PROJECT)/constraints/smc_engine.budgets.tcl
	$(call synth_level,smc_engine)

$(SYNTH_DIR)/tororo_smc/tororo_smc.v: $(SYNTH_INPUTS) $(SYNTH_PROJECT)/constraints/tororo_smc.func.sdc
	$(call synth_level,tororo_smc)

synth-engine: $(SYNTH_DIR)/smc_engine/smc_engine.v

synth-top: $(SYNTH_DIR)/tororo_smc/tororo_smc.v

# Only exit 0 of eqcheck counts as a pass.
equivalence-engine: $(SYNTH_DIR)/smc_engine/smc_engine.v
	mkdir -p $(EQ_DIR)
	$(SYNTH_PROJECT)/tools/eqcheck.sh smc_engine $(SYNTH_DIR)/smc_engine $(EQ_DIR)/smc_engine \
		> $(EQ_DIR)/smc_engine.log 2>&1 || { tail -20 $(EQ_DIR)/smc_engine.log; exit 1; }
	grep Verdict $(EQ_DIR)/smc_engine.log

equivalence-engine-scan: $(SYNTH_DIR)/smc_engine/smc_engine.v $(ENGINE_SCAN_NETLIST)
	mkdir -p $(EQ_DIR)
	$(SYNTH_PROJECT)/tools/eqcheck.sh smc_engine $(SYNTH_DIR)/smc_engine $(EQ_DIR)/smc_engine_scan \
		$(ENGINE_SCAN_NETLIST) > $(EQ_DIR)/smc_engine_scan.log 2>&1 \
		|| { tail -20 $(EQ_DIR)/smc_engine_scan.log; exit 1; }
	grep Verdict $(EQ_DIR)/smc_engine_scan.log

$(ENGINE_SCAN_NETLIST): $(ENGINE_PLACED_DB)
	mkdir -p $(dir $@)
	LAYOUT_DB=$< NETLIST=$@ laypnr -exit -no_init $(SYNTH_PROJECT)/tools/write_netlist.tcl \
		> $@.log 2>&1 || { tail -5 $@.log; exit 1; }
