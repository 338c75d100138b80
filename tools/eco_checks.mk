# The project's own checks on the credit error ECO's top: the release's
# rules run again on the ECO's layout, netlist or patched sources, with the
# engine of release 1.3, into folders of their own. Release 1.3's targets
# keep their defaults.

ECO_CHECKS_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ECO_CHECKS_WORK ?= $(ECO_CHECKS_PROJECT)/build/eco_checks
ECO_CHECKS_FINAL ?= $(ECO_CHECKS_PROJECT)/build/eco/credit_error/final
ECO_CHECKS_SOURCES ?= $(ECO_CHECKS_PROJECT)/build/eco/credit_error/src
ECO_CHECKS_SIGNOFF ?= $(ECO_CHECKS_PROJECT)/build/signoff/tororo_smc_credit_error
ECO_CHECKS_CONFIG = signoff/tororo_smc_credit_error.toml
ECO_CHECKS_MAKE = $(MAKE) -f $(firstword $(MAKEFILE_LIST))

# $(call eco_final,EXTENSIONS) fails unless the ECO's route has written its
# final views, so that no rule falls back on release 1.3's
eco_final = for file in $(addprefix $(ECO_CHECKS_FINAL)/tororo_smc.,$(1)); do \
	test -s $$file || { echo "no $$file: make eco-route writes it"; exit 1; }; done

.PHONY: scan-top-eco bist-netlist-eco xcheck-eco flat-timing-eco clock-report-eco ir-report-eco \
	design-figures-eco engine-model-check-eco eco-pins-final eco-spares eco-spare-views \
	eco-spares-negative eco-extra-drc eco-strict-antenna

# Simulations
# Scan shift and BIST on the ECO's netlist, the four-state check on the
# patched RTL, each with its negative cases
ECO_CHECKS_SIM_DIR ?= $(ECO_CHECKS_PROJECT)/build/h_sim_credit_error
ECO_CHECKS_SIM = $(ECO_CHECKS_MAKE) SIM_DIR=$(ECO_CHECKS_SIM_DIR) NETLIST_TOP=$(ECO_CHECKS_FINAL)/tororo_smc.v

# Spare flops keep their scan pins, so every chain must hold the same flops
# in the same order as release 1.3's
ECO_BASE_NETLIST ?= $(ECO_CHECKS_PROJECT)/build/top/final/tororo_smc.v
ECO_CHAINS_DIR = $(ECO_CHECKS_SIM_DIR)/scan
ECO_SAME_CHAINS = python3 -c 'import json, sys; \
	base, eco = [json.load(open(name))["chains"] for name in sys.argv[1:3]]; \
	rows = [(b["port"], b["length"], e["length"], all(b[key] == e[key] for key in ("port", "end", "lockups", "inverted", "flops"))) \
		for b, e in zip(base, eco)]; \
	[print("%s: %d flops in release 1.3, %d after the ECO, %s" % (port, before, after, "the same chain" if same else "CHANGED")) \
		for port, before, after, same in rows]; \
	sys.exit(0 if rows and len(base) == len(eco) and all(row[3] for row in rows) else 1)'

scan-top-eco:
	@$(call eco_final,v)
	$(ECO_CHECKS_SIM) scan-top
	rm -rf $(ECO_CHAINS_DIR)/base
	mkdir -p $(ECO_CHAINS_DIR)/base
	python3 $(ECO_CHECKS_PROJECT)/tests/scan/chains.py trace --top tororo_smc --chains 8 \
		--json $(ECO_CHAINS_DIR)/base/trace.json $(ECO_BASE_NETLIST) $(ECO_CHAINS_DIR)/top/smc_engine.v \
		> $(ECO_CHAINS_DIR)/base/trace.log 2>&1 || { cat $(ECO_CHAINS_DIR)/base/trace.log; exit 1; }
	$(ECO_SAME_CHAINS) $(ECO_CHAINS_DIR)/base/trace.json $(ECO_CHAINS_DIR)/top/trace.json
	@echo "negative case: two flops of chain 3 swapped"
	python3 -c 'import json, sys; trace = json.load(open(sys.argv[1])); flops = trace["chains"][3]["flops"]; \
		flops[700], flops[701] = flops[701], flops[700]; json.dump(trace, open(sys.argv[2], "w"))' \
		$(ECO_CHAINS_DIR)/top/trace.json $(ECO_CHAINS_DIR)/base/swapped.json
	if $(ECO_SAME_CHAINS) $(ECO_CHAINS_DIR)/base/trace.json $(ECO_CHAINS_DIR)/base/swapped.json \
			> $(ECO_CHAINS_DIR)/base/swapped.log; then \
		echo "scan-top-eco: the comparison passed a changed chain"; exit 1; fi
	grep 'CHANGED' $(ECO_CHAINS_DIR)/base/swapped.log | sed 's/^/    as expected: /'
	@echo "scan-top-eco: PASS"

bist-netlist-eco:
	@$(call eco_final,v)
	$(ECO_CHECKS_SIM) bist-netlist

xcheck-eco: eco-sources
	$(ECO_CHECKS_SIM) xcheck XCHECK_SOURCE=$(ECO_CHECKS_SOURCES)/rtl

# Reports
# Flat timing, the clock report, the engine model check, IR drop and
# current density, and the design figures of the ECO's top. Those that read
# sign-off's extraction, export or instance powers take the ECO's own run.
ECO_CHECKS_REPORTS = $(ECO_CHECKS_MAKE) REPORTS_WORK=$(ECO_CHECKS_WORK)/reports \
	REPORTS_TOP_FINAL=$(ECO_CHECKS_FINAL) REPORTS_TOP_DB=$(ECO_CHECKS_FINAL)/tororo_smc.odb \
	REPORTS_TOP_SPEF=$(ECO_CHECKS_FINAL)/tororo_smc.spef REPORTS_SIGNOFF_TOP=$(ECO_CHECKS_SIGNOFF) \
	IR_TOP_CONFIG=$(ECO_CHECKS_PROJECT)/$(ECO_CHECKS_CONFIG)

# Release 1.4's flat bounds: release 1.2's flat setup less 0.05 ns, and the
# plan's hold bound
flat-timing-eco:
	@$(call eco_final,v spef)
	$(ECO_CHECKS_REPORTS) flat-timing FLAT_SETUP_MIN_NS=0.562 FLAT_HOLD_MIN_NS=0.04

clock-report-eco:
	@$(call eco_final,v spef)
	$(ECO_CHECKS_REPORTS) clock-report

# The BIST activity comes from the patched bench and RTL.
ir-report-eco: eco-sources
	@$(call eco_final,def odb spef)
	$(ECO_CHECKS_REPORTS) ir-report IR_SOURCES=$(ECO_CHECKS_SOURCES)/

design-figures-eco:
	@$(call eco_final,odb spef)
	$(ECO_CHECKS_REPORTS) design-figures

engine-model-check-eco:
	$(ECO_CHECKS_MAKE) engine-model-check MODEL_CHECK_WORK=$(ECO_CHECKS_WORK)/reports/engine_model \
		MODEL_TOP_NETLIST=$(ECO_CHECKS_SIGNOFF)/layout/final.v MODEL_TOP_PARASITICS=$(ECO_CHECKS_SIGNOFF)/parasitics

eco-pins-final:
	@$(call eco_final,def)
	python3 $(PIN_LIST_SCRIPT) check --list $(TOP_PIN_LIST) --def $(ECO_CHECKS_FINAL)/tororo_smc.def

# Spare cells
# The spare check on the ECO's final database, in the flow's own session
# with its spare settings, writes the inventory with each spare's state and
# the free cells of each cluster; the picture shows the used spares in a
# colour of their own. make eco-spare-views commits them.
ECO_SPARES = $(ECO_CHECKS_WORK)/spares
ECO_SPARES_FLOW = $(TOP_FLOW) WORK_HOME=$(ECO_SPARES)/flow NUM_CORES=4

eco-spares:
	@$(call eco_final,def odb)
	rm -rf $(ECO_SPARES)
	mkdir -p $(ECO_SPARES)
	$(ECO_SPARES_FLOW) run \
		RUN_SCRIPT=$(ECO_CHECKS_PROJECT)/flow/common/check_spares.tcl RUN_LOG_NAME_STEM=spares \
		SPARE_LAYOUT=$(ECO_CHECKS_FINAL)/tororo_smc.odb SPARE_INVENTORY=$(ECO_SPARES)/tororo_smc_spares.tsv.part \
		SPARE_USAGE=$(ECO_SPARES)/tororo_smc_spares_free.tsv.part SPARE_TARGET=eco-spare-views
	env QT_QPA_PLATFORM=offscreen $(ECO_SPARES_FLOW) OPENROAD_EXE=$$(command -v openroad) run \
		RUN_SCRIPT=$(ECO_CHECKS_PROJECT)/flow/common/spares_picture.tcl RUN_LOG_NAME_STEM=spares_picture \
		LAYOUT_DEF=$(ECO_CHECKS_FINAL)/tororo_smc.def LAYOUT_PICTURE=$(ECO_SPARES)/tororo_smc_spares.png \
		SPARE_STATES=$(ECO_SPARES)/tororo_smc_spares.tsv.part PICTURE_RESOLUTION=3.2
	mv $(ECO_SPARES)/tororo_smc_spares.tsv.part $(ECO_SPARES)/tororo_smc_spares.tsv
	mv $(ECO_SPARES)/tororo_smc_spares_free.tsv.part $(ECO_SPARES)/tororo_smc_spares_free.tsv

eco-spare-views:
	test -s $(ECO_SPARES)/tororo_smc_spares.tsv || { echo "no inventory; run make eco-spares"; exit 1; }
	mkdir -p views/top_credit_error
	cp $(ECO_SPARES)/tororo_smc_spares.tsv $(ECO_SPARES)/tororo_smc_spares_free.tsv views/top_credit_error/
	cp $(ECO_SPARES)/tororo_smc_spares.png doc/images/tororo_smc_credit_error_spares.png

# The faults of the release's negative case, planted in a copy of the ECO's
# database, must still be reported with the used spares allowed.
ECO_SPARES_NEGATIVE = $(ECO_CHECKS_WORK)/spares_negative

eco-spares-negative:
	@$(call eco_final,odb)
	rm -rf $(ECO_SPARES_NEGATIVE)
	mkdir -p $(ECO_SPARES_NEGATIVE)
	$(TOP_FLOW) WORK_HOME=$(ECO_SPARES_NEGATIVE)/flow NUM_CORES=4 run \
		RUN_SCRIPT=$(ECO_CHECKS_PROJECT)/tests/cases/spares_faults.tcl RUN_LOG_NAME_STEM=spares_faults \
		SPARE_GOOD_LAYOUT=$(ECO_CHECKS_FINAL)/tororo_smc.odb SPARE_BROKEN_LAYOUT=$(ECO_SPARES_NEGATIVE)/broken.odb
	if $(TOP_FLOW) WORK_HOME=$(ECO_SPARES_NEGATIVE)/flow NUM_CORES=4 run \
			RUN_SCRIPT=$(ECO_CHECKS_PROJECT)/flow/common/check_spares.tcl RUN_LOG_NAME_STEM=check_spares \
			SPARE_LAYOUT=$(ECO_SPARES_NEGATIVE)/broken.odb SPARE_USAGE=$(ECO_SPARES_NEGATIVE)/free.tsv \
			SPARE_TARGET=eco-spares-negative > $(ECO_SPARES_NEGATIVE)/check.log 2>&1; then \
		echo "eco-spares-negative: the check passed the broken copy"; exit 1; fi
	$(call spares_negative_misses,$(ECO_SPARES_NEGATIVE)/check.log)
	@echo "eco-spares-negative: PASS"

# Decks
# The kit's extra DRC rules, which the top's sign-off leaves out, on a copy
# of the ECO's layout from a copy of its configuration that differs in that
# one setting, as make top-extra-drc does for the release
ECO_EXTRA_DRC_WORK = build/extra_drc_eco
ECO_EXTRA_DRC_CONFIG = $(ECO_EXTRA_DRC_WORK)/tororo_smc_credit_error.toml

eco-extra-drc:
	@$(call eco_final,def gds)
	rm -rf $(ECO_EXTRA_DRC_WORK)
	mkdir -p $(ECO_EXTRA_DRC_WORK)
	cp $(ECO_CHECKS_FINAL)/tororo_smc.def $(ECO_CHECKS_FINAL)/tororo_smc.gds $(ECO_EXTRA_DRC_WORK)/
	sed -e 's/^extra_rules = false$$/extra_rules = true/' -e 's|"build/eco/credit_error/final/|"$(ECO_EXTRA_DRC_WORK)/|' \
		$(ECO_CHECKS_CONFIG) > $(ECO_EXTRA_DRC_CONFIG)
	grep -q '^extra_rules = true$$' $(ECO_EXTRA_DRC_CONFIG)
	test $$(grep -c '"$(ECO_EXTRA_DRC_WORK)/tororo_smc' $(ECO_EXTRA_DRC_CONFIG)) -eq 2
	signoff run $(ECO_EXTRA_DRC_CONFIG) --only drc --out $(ECO_EXTRA_DRC_WORK)/signoff -j 4

# The kit's antenna deck made stricter as sign-off's notes on IHP give it:
# a diode counts only where it is, not wherever a higher metal joins one.
# The copy is written at run time and must differ from the kit's in the
# script folder and the three diode expressions.
ECO_STRICT_WORK = $(ECO_CHECKS_PROJECT)/build/strict_antenna_eco
ECO_STRICT_GDS ?= $(ECO_CHECKS_FINAL)/tororo_smc.gds
ECO_STRICT_TOP ?= tororo_smc
ECO_STRICT_DECKS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

eco-strict-antenna:
	test -s $(ECO_STRICT_GDS) || { echo "no $(ECO_STRICT_GDS)"; exit 1; }
	test -f $(ECO_STRICT_DECKS)/antenna.drc || { echo "no antenna deck in $(ECO_STRICT_DECKS)"; exit 1; }
	rm -rf $(ECO_STRICT_WORK)
	mkdir -p $(ECO_STRICT_WORK)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
		-e "s|^ *script_dir = .*|script_dir = '$(ECO_STRICT_DECKS)'|" $(ECO_STRICT_DECKS)/antenna.drc > $(ECO_STRICT_WORK)/strict.drc
	test $$(diff $(ECO_STRICT_DECKS)/antenna.drc $(ECO_STRICT_WORK)/strict.drc | grep -c '^>') -eq 4 \
		|| { echo "the strict deck differs from the kit's in other than four lines"; exit 1; }
	cd $(ECO_STRICT_WORK) && klayout -b -r strict.drc -rd input=$(abspath $(ECO_STRICT_GDS)) -rd topcell=$(ECO_STRICT_TOP) \
		-rd report=$(ECO_STRICT_WORK)/antenna.lyrdb -rd threads=4 > klayout.log 2>&1 \
		|| { tail -20 $(ECO_STRICT_WORK)/klayout.log; exit 1; }
	python3 $(ECO_CHECKS_PROJECT)/flow/reports/deck_findings.py $(ECO_STRICT_WORK)/antenna.lyrdb
