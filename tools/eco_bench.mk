# Top testbench of the credit error ECO in poppy, on the patched copy that
# make eco-sources writes, and its negative runs on releases 1.3 to 1.6

ECO_BENCH_DIR = $(SIM_PROJECT)/build/eco_bench
ECO_BENCH_FILES = $(addprefix $(ECO_SOURCES)/,model/smc_model_pkg.sv tb/smc_tb_pkg.sv tb/smc_tb_axi.sv \
	tb/tororo_smc_tb.sv)

.PHONY: bench-top-eco eco-negative-rtl eco-negative-netlist eco-negative-repair

# Every run of the ECO's design file, with the engine checks bound
bench-top-eco: $(ECO_SOURCES)/applied
	$(call bench_all,tororo_smc_tb,$(ECO_BENCH_DIR)/top,$(call xcheck_rtl,$(ECO_SOURCES)/rtl) \
		$(ECO_SOURCES)/tb/smc_engine_checks.sv $(ECO_BENCH_FILES),$(call bench_runs,$(SIM_PROJECT)/designs/tororo_smc_credit_error.json))

# On release 1.3's RTL the first extra credit wraps the count to three, so
# the first error of the run must be the link's credits_at_most_two.
ECO_NEGATIVE_RTL ?= $(SIM_PROJECT)/rtl
ECO_NEGATIVE_RTL_LOG = $(ECO_BENCH_DIR)/negative_rtl/credit_error.log

eco-negative-rtl: $(ECO_SOURCES)/applied
	test -n "$(PDK_ROOT)" -a -d "$(SIM_KIT)" || { echo "PDK_ROOT does not lead to the IHP kit"; exit 1; }
	rm -rf $(ECO_BENCH_DIR)/negative_rtl
	mkdir -p $(ECO_BENCH_DIR)/negative_rtl
	if $(call sim_run,tororo_smc_tb,$(ECO_NEGATIVE_RTL_LOG),$(call xcheck_rtl,$(ECO_NEGATIVE_RTL)) \
			$(ECO_BENCH_FILES) +test=credit_error +period_ns=7.5); then \
		echo "eco-negative-rtl: the run passed on release 1.3's RTL"; exit 1; fi
	grep -m1 'ERROR' $(ECO_NEGATIVE_RTL_LOG) | grep -q 'concurrent assertion failed' \
		|| { grep -m5 'ERROR' $(ECO_NEGATIVE_RTL_LOG); echo "eco-negative-rtl: the first error is not an assertion"; exit 1; }
	grep -m1 -A1 'concurrent assertion failed' $(ECO_NEGATIVE_RTL_LOG) \
		| grep -Eq 'Scope: tororo_smc_tb\.dut\.u_link_(north|south)\.credits_at_most_two$$' \
		|| { grep -m1 -A1 'concurrent assertion failed' $(ECO_NEGATIVE_RTL_LOG); \
			echo "eco-negative-rtl: the first failed assertion is not credits_at_most_two"; exit 1; }
	grep -m1 -A1 'concurrent assertion failed' $(ECO_NEGATIVE_RTL_LOG) | sed 's/^/    as expected: /'
	echo "    $$(grep -c 'credits_at_most_two' $(ECO_NEGATIVE_RTL_LOG)) failures of credits_at_most_two"
	@echo "eco-negative-rtl: PASS"

# Release 1.3's final netlist, with the partner holding: no flag reads back,
# and the count that a flit leaves at two lets a third flit into the
# partner's buffer. The run stops at the bench's error limit.
ECO_NEGATIVE_TOP ?= $(SIM_PROJECT)/build/top/final/tororo_smc.v
ECO_NEGATIVE_ENGINE ?= $(SIM_PROJECT)/build/engine/final/smc_engine.v
ECO_NEGATIVE_NETLIST_DIR = $(ECO_BENCH_DIR)/negative_netlist
ECO_NEGATIVE_NETLIST_LOG = $(ECO_NEGATIVE_NETLIST_DIR)/credit_error_hold.log

eco-negative-netlist: $(ECO_SOURCES)/applied
	test -n "$(PDK_ROOT)" -a -d "$(SIM_KIT)" || { echo "PDK_ROOT does not lead to the IHP kit"; exit 1; }
	rm -rf $(ECO_NEGATIVE_NETLIST_DIR)
	mkdir -p $(ECO_NEGATIVE_NETLIST_DIR)
	$(call netlist_copy,$(ECO_NEGATIVE_ENGINE),$(ECO_NEGATIVE_NETLIST_DIR))
	$(call netlist_copy,$(ECO_NEGATIVE_TOP),$(ECO_NEGATIVE_NETLIST_DIR))
	if $(call sim_run,tororo_smc_tb,$(ECO_NEGATIVE_NETLIST_LOG),-nospecify $(ECO_BENCH_FILES) \
			$(ECO_NEGATIVE_NETLIST_DIR)/$(notdir $(ECO_NEGATIVE_TOP)) $(ECO_NEGATIVE_NETLIST_DIR)/$(notdir $(ECO_NEGATIVE_ENGINE)) \
			+test=credit_error +partner=hold +period_ns=7.5); then \
		echo "eco-negative-netlist: the run passed on release 1.3's netlist"; exit 1; fi
	grep -q "^credit_error: a spike's flit leaves link 1 after" $(ECO_NEGATIVE_NETLIST_LOG) \
		|| { tail -25 $(ECO_NEGATIVE_NETLIST_LOG); echo "eco-negative-netlist: the run stopped before the extra credits"; exit 1; }
	grep -Eq 'ERROR cycle [0-9]+: link [01] flit sent without a credit$$' $(ECO_NEGATIVE_NETLIST_LOG) \
		|| { echo "eco-negative-netlist: no flit sent without a credit"; exit 1; }
	grep -Eq 'ERROR cycle [0-9]+: read of 000c: 0000000f, expected 00000[48]0f' $(ECO_NEGATIVE_NETLIST_LOG) \
		|| { echo "eco-negative-netlist: no failed flag read"; exit 1; }
	grep -E 'ERROR cycle [0-9]+: (link [01] flit sent without a credit$$|read of 000c: )' \
		$(ECO_NEGATIVE_NETLIST_LOG) | head -4 | sed 's/^/    as expected: /'
	@echo "eco-negative-netlist: PASS"

# Release 1.4's link, BIST start, reset synchronizer and top, made from the
# patched copy by a committed patch. That release judges a credit one cycle
# late, starts a second BIST run from an mbist_mode rise sampled at the edge
# that ends a run, and lets the register port leave reset while cfg_clk still
# follows clk, so each case below must fail there with its own message.
ECO_NEGATIVE_REPAIR_DIR = $(ECO_BENCH_DIR)/negative_repair
ECO_RELEASE_14_PATCH = $(SIM_PROJECT)/tests/cases/credit_error_release_1_4.patch
ECO_JUDGED_FAILURES = 'steady, pulse with the first flit' 'entry into UP, pulse in the first UP cycle' \
	'entry into UP, pulse in the last SYNC cycle' 'exit from UP, pulse in the last UP cycle'
ECO_RELEASE_FAILURES = 'both resets' 'both resets, other phase' 'cfg_rst_n first'

# $(call eco_release_rtl,DIR,PATCH) writes an earlier release's RTL into
# DIR: the patched copy with PATCH applied
define eco_release_rtl
	test -n "$(PDK_ROOT)" -a -d "$(SIM_KIT)" || { echo "PDK_ROOT does not lead to the IHP kit"; exit 1; }
	rm -rf $(1)
	mkdir -p $(1)
	cp -r $(ECO_SOURCES)/rtl $(1)/
	patch -p1 -s -d $(1) < $(2)
endef

eco-negative-repair: $(ECO_SOURCES)/applied
	$(call eco_release_rtl,$(ECO_NEGATIVE_REPAIR_DIR),$(ECO_RELEASE_14_PATCH))
	for test in credit_judged reset_release bist; do \
		if $(call sim_run,tororo_smc_tb,$(ECO_NEGATIVE_REPAIR_DIR)/$$test.log, \
				$(call xcheck_rtl,$(ECO_NEGATIVE_REPAIR_DIR)/rtl) $(ECO_BENCH_FILES) +test=$$test +period_ns=7.5); then \
			echo "eco-negative-repair: $$test passed on release 1.4's RTL"; exit 1; fi; \
	done
	for link in 0 1; do \
		for case in $(ECO_JUDGED_FAILURES); do \
			grep -Eq "ERROR cycle [0-9]+: credit_judged: link $$link, $$case: " $(ECO_NEGATIVE_REPAIR_DIR)/credit_judged.log \
				|| { echo "eco-negative-repair: link $$link, $$case: no failure"; exit 1; }; \
		done; \
		grep -Eq "ERROR cycle [0-9]+: link $$link flit sent without a credit$$" $(ECO_NEGATIVE_REPAIR_DIR)/credit_judged.log \
			|| { echo "eco-negative-repair: link $$link: no flit sent without a credit"; exit 1; }; \
	done
	for case in $(ECO_RELEASE_FAILURES); do \
		grep -Eq "ERROR cycle [0-9]+: reset_release: $$case: .* at a cfg_clk edge 7\.5 ns after the one before$$" \
			$(ECO_NEGATIVE_REPAIR_DIR)/reset_release.log \
			|| { echo "eco-negative-repair: reset_release, $$case: no failure"; exit 1; }; \
	done
	grep -Eq 'ERROR cycle [0-9]+: bist: rise sampled at the ending edge of a run: mbist_done fell at cycle [0-9]+, a new run started$$' \
		$(ECO_NEGATIVE_REPAIR_DIR)/bist.log \
		|| { echo "eco-negative-repair: bist, rise at the ending edge: no failure"; exit 1; }
	grep -h 'ERROR cycle' $(ECO_NEGATIVE_REPAIR_DIR)/credit_judged.log $(ECO_NEGATIVE_REPAIR_DIR)/reset_release.log \
		| sed 's/^/    as expected: /'
	grep -h 'ERROR cycle [0-9]*: bist: rise sampled at the ending edge' $(ECO_NEGATIVE_REPAIR_DIR)/bist.log \
		| sed 's/^/    as expected: /'
	@echo "eco-negative-repair: PASS"

# Release 1.5's top, made from the patched copy by a committed patch. Its
# register port reads the core domain's busy flag alone, which the core
# reset sets one clk edge after its synchronizer asserts, so a core-domain
# access offered at the first cfg_clk edge after rst_n falls, with cfg_clk
# on the odd clk edges, is taken at the fifth clk edge and must fail there.
ECO_NEGATIVE_ENTRY_DIR = $(ECO_BENCH_DIR)/negative_entry
ECO_RELEASE_15_PATCH = $(SIM_PROJECT)/tests/cases/credit_error_release_1_5.patch
ECO_ENTRY_FAILURES = 'read GROUP' 'read engine 2 STATUS' 'write LINK'

.PHONY: eco-negative-entry
eco-negative-entry: $(ECO_SOURCES)/applied
	$(call eco_release_rtl,$(ECO_NEGATIVE_ENTRY_DIR),$(ECO_RELEASE_15_PATCH))
	if $(call sim_run,tororo_smc_tb,$(ECO_NEGATIVE_ENTRY_DIR)/core_reset_entry.log, \
			$(call xcheck_rtl,$(ECO_NEGATIVE_ENTRY_DIR)/rtl) $(ECO_BENCH_FILES) +test=core_reset_entry +period_ns=7.5); then \
		echo "eco-negative-entry: core_reset_entry passed on release 1.5's RTL"; exit 1; fi
	for access in $(ECO_ENTRY_FAILURES); do \
		grep -Eq "ERROR cycle [0-9]+: core_reset_entry: $$access, offer \+1, cfg_clk on odd edges: handshake at clk edge 5 after rst_n fell" \
			$(ECO_NEGATIVE_ENTRY_DIR)/core_reset_entry.log \
			|| { echo "eco-negative-entry: $$access: no failure"; exit 1; }; \
	done
	grep -h 'ERROR cycle' $(ECO_NEGATIVE_ENTRY_DIR)/core_reset_entry.log | sed 's/^/    as expected: /'
	@echo "eco-negative-entry: PASS"

# Release 1.6's top, made from the patched copy by a committed patch. Its
# BIST controller clears the sampled mbist_mode in a core reset, so a level
# high at the reset's last edge looks like a rise at the release and starts
# a run that clears the tables. bist_reset must fail in each case that holds
# the level through the release, pass where the level is first sampled high
# after the reset, and bist must fail at its check of a reset after a run.
ECO_NEGATIVE_BIST_DIR = $(ECO_BENCH_DIR)/negative_bist
ECO_RELEASE_16_PATCH = $(SIM_PROJECT)/tests/cases/credit_error_release_1_6.patch
ECO_BIST_RESET_FAILURES = 'mbist_mode held high through a core reset: the table read offered in the reset ended with' \
	'mbist_mode held high through a core reset: a BIST run started after the reset' \
	'core reset in a run with mbist_mode held high: a BIST run started after the reset' \
	'mbist_mode rise sampled inside a core reset: a BIST run started after the reset' \
	'mbist_mode high from the last edge of a core reset: a BIST run started after the reset'

.PHONY: eco-negative-bist
eco-negative-bist: $(ECO_SOURCES)/applied
	$(call eco_release_rtl,$(ECO_NEGATIVE_BIST_DIR),$(ECO_RELEASE_16_PATCH))
	for test in bist_reset bist; do \
		if $(call sim_run,tororo_smc_tb,$(ECO_NEGATIVE_BIST_DIR)/$$test.log, \
				$(call xcheck_rtl,$(ECO_NEGATIVE_BIST_DIR)/rtl) $(ECO_BENCH_FILES) +test=$$test +period_ns=7.5); then \
			echo "eco-negative-bist: $$test passed on release 1.6's RTL"; exit 1; fi; \
	done
	for case in $(ECO_BIST_RESET_FAILURES); do \
		grep -Eq "ERROR cycle [0-9]+: bist_reset: $$case" $(ECO_NEGATIVE_BIST_DIR)/bist_reset.log \
			|| { echo "eco-negative-bist: $$case: no failure"; exit 1; }; \
	done
	if grep -q 'ERROR.*bist_reset: mbist_mode high from the first edge after a core reset' $(ECO_NEGATIVE_BIST_DIR)/bist_reset.log; then \
		echo "eco-negative-bist: a level first sampled high after the reset failed on release 1.6's RTL too"; exit 1; fi
	grep -Eq 'ERROR cycle [0-9]+: bist: mbist_mode held through a core reset: a BIST run started after the reset' \
		$(ECO_NEGATIVE_BIST_DIR)/bist.log \
		|| { echo "eco-negative-bist: bist, reset after a run: no failure"; exit 1; }
	grep -h 'ERROR cycle [0-9]*: bist' $(ECO_NEGATIVE_BIST_DIR)/bist_reset.log $(ECO_NEGATIVE_BIST_DIR)/bist.log \
		| sed 's/^/    as expected: /'
	@echo "eco-negative-bist: PASS"
