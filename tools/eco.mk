# Synthesis of the credit error ECO's target netlist: the copied synthesis
# script finds the patched sources and constraints from its own place under
# build/eco.

ECO_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ECO_SYNTH_DIR = $(ECO_PROJECT)/build/eco/credit_error/synth

.PHONY: eco-synth
eco-synth: $(ECO_SYNTH_DIR)/tororo_smc.v

$(ECO_SYNTH_DIR)/tororo_smc.v: $(ECO_PROJECT)/build/eco/credit_error/src/applied
	rm -f $@
	mkdir -p $(ECO_SYNTH_DIR)
	cd $(ECO_PROJECT)/build/eco/credit_error/src && gatesyn tools/synth.tcl tororo_smc $(ECO_SYNTH_DIR) \
		> $(ECO_SYNTH_DIR).log 2>&1 || { tail -20 $(ECO_SYNTH_DIR).log; exit 1; }
	grep -E 'FLOW-040|FLOW-046' $(ECO_SYNTH_DIR).log
