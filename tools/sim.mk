# Scan shift on the netlists and the four-state reset check on the RTL, in poppy

SIM_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SIM_TIMEOUT = 600
SIM_THREADS = 4
SIM_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIM_MODELS = $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
	$(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	$(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# $(call sim_run,TOP,LOG,FILES) compiles and runs in four states. The SRAM
# models take their functional form. A time-out ends with a nonzero exit.
sim_run = timeout $(SIM_TIMEOUT) poppy sim -DFUNCTIONAL --threads $(SIM_THREADS) \
	--build-threads $(SIM_THREADS) --top $(1) $(3) $(SIM_MODELS) > $(2) 2>&1

# $(call sim_expect_pass,TOP,LOG,FILES,WORD) fails unless the run exits 0
# and prints WORD PASS
define sim_expect_pass
	test -n "$(PDK_ROOT)" -a -d "$(SIM_KIT)" || { echo "PDK_ROOT does not lead to the IHP kit"; exit 1; }
	$(call sim_run,$(1),$(2),$(3)) || { tail -25 $(2); echo "$(1): the run failed, see $(2)"; exit 1; }
	grep -q '^$(4) PASS$$' $(2) || { tail -25 $(2); echo "$(1): no $(4) PASS in $(2)"; exit 1; }
	grep '^$(4) ' $(2)
endef

# $(call sim_expect_fail,TOP,LOG,FILES,WORD,PATTERN) is a negative case: the
# run must exit nonzero and its log must hold PATTERN, so a run that could
# not start does not count
define sim_expect_fail
	if $(call sim_run,$(1),$(2),$(3)); then \
		grep '^$(4) ' $(2); echo "$(1): the broken copy passed"; exit 1; fi
	grep -Eq '$(5)' $(2) || { tail -25 $(2); echo "$(1): the broken copy failed, but not as expected"; exit 1; }
	grep '^$(4) .*FAIL' $(2) | sed 's/^/    as expected: /'
endef

.PHONY: scan-engine scan-top xcheck

# Scan shift
# The latest database of each level is taken unless one is named, as in
# make scan-engine SCAN_ENGINE_DB=.../5_route.odb
SCAN_DIR = $(SIM_PROJECT)/build/scan
SCAN_TRACE = python3 $(SIM_PROJECT)/tests/scan/chains.py
SCAN_BENCH = $(SIM_PROJECT)/tests/scan/scan_shift_check.sv
SCAN_STAGES = 6_final 5_route 4_cts 3_place
scan_latest = $(firstword $(foreach stage,$(SCAN_STAGES),$(wildcard $(1)/$(stage).odb)))
SCAN_ENGINE_DB ?= $(call scan_latest,$(SIM_PROJECT)/build/engine/place/results/ihp-sg13g2/smc_engine/base)
SCAN_TOP_DB ?= $(call scan_latest,$(SIM_PROJECT)/build/top/flow/results/ihp-sg13g2/tororo_smc/base)

# $(call scan_netlist,DB,NETLIST) writes the netlist of a database with laypnr
define scan_netlist
	test -f "$(1)" || { echo "no database '$(1)'"; exit 1; }
	echo "netlist from $(1)"
	LAYOUT_DB=$(1) NETLIST=$(2) timeout $(SIM_TIMEOUT) laypnr -exit -no_init \
		$(SIM_PROJECT)/tools/write_netlist.tcl > $(2).log 2>&1 || { tail -5 $(2).log; exit 1; }
	test -s $(2) || { echo "no netlist written from $(1)"; exit 1; }
endef

# $(call scan_trace,DIR,TOP,CHAINS,NETLISTS) traces every chain and writes
# their lengths as the bench's arguments
define scan_trace
	$(SCAN_TRACE) trace --top $(2) --chains $(3) --json $(1)/trace.json --plusargs $(1)/chains.f \
		$(4) > $(1)/trace.log 2>&1; status=$$?; cat $(1)/trace.log; exit $$status
endef

# $(call scan_broken,DIR,TOP,CHAINS,CUT SKIP UNLATCH,NETLIST,OTHER NETLISTS)
# writes a copy in which chain CUT is cut, chain SKIP is one flop short and
# chain UNLATCH passes a clock change without its lockup latch. The tracer
# must report all three. The shift bench then runs on the copy.
define scan_broken
	$(SCAN_TRACE) break --top $(2) --trace $(1)/trace.json --cut $(word 1,$(4)) --skip $(word 2,$(4)) \
		--unlatch $(word 3,$(4)) --output $(1)/broken.v $(5) > $(1)/broken.log 2>&1 \
		|| { cat $(1)/broken.log; exit 1; }
	if $(SCAN_TRACE) trace --top $(2) --chains $(3) $(1)/broken.v $(6) > $(1)/broken_trace.log 2>&1; then \
		echo "$(2): the tracer passed the broken copy"; exit 1; fi
	grep -q '^ERROR: scan_in\[$(word 1,$(4))\]: the chain stops' $(1)/broken_trace.log
	grep -q '^ERROR: scan_in\[$(word 2,$(4))\]: the chain branches' $(1)/broken_trace.log
	grep -q '^ERROR: scan_in\[$(word 3,$(4))\] changes clock with no lockup latch' $(1)/broken_trace.log
	grep '^ERROR' $(1)/broken_trace.log | sed 's/^/    as expected: /'
endef

scan-engine:
	rm -rf $(SCAN_DIR)/engine
	mkdir -p $(SCAN_DIR)/engine
	$(call scan_netlist,$(SCAN_ENGINE_DB),$(SCAN_DIR)/engine/smc_engine.v)
	$(call scan_trace,$(SCAN_DIR)/engine,smc_engine,4,$(SCAN_DIR)/engine/smc_engine.v)
	$(call sim_expect_pass,smc_engine_scan_tb,$(SCAN_DIR)/engine/shift.log,-nospecify \
		-f $(SCAN_DIR)/engine/chains.f $(SCAN_BENCH) $(SIM_PROJECT)/tests/scan/smc_engine_scan_tb.sv \
		$(SCAN_DIR)/engine/smc_engine.v,SCAN)
	@echo "negative case: chain 1 cut, chain 2 one flop short, chain 0 without a lockup latch"
	$(call scan_broken,$(SCAN_DIR)/engine,smc_engine,4,1 2 0,$(SCAN_DIR)/engine/smc_engine.v,)
	$(call sim_expect_fail,smc_engine_scan_tb,$(SCAN_DIR)/engine/broken_shift.log,-nospecify \
		-f $(SCAN_DIR)/engine/chains.f $(SCAN_BENCH) $(SIM_PROJECT)/tests/scan/smc_engine_scan_tb.sv \
		$(SCAN_DIR)/engine/broken.v,SCAN,^SCAN chain 1: .*FAIL)
	grep -Eq '^SCAN chain 2: .*FAIL' $(SCAN_DIR)/engine/broken_shift.log
	grep -Eq '^SCAN chain 3: .*PASS' $(SCAN_DIR)/engine/broken_shift.log
	@echo "scan-engine: PASS"

# The faults of the negative case sit in the top's own segments, and the
# engines' chains are left whole.
scan-top:
	rm -rf $(SCAN_DIR)/top
	mkdir -p $(SCAN_DIR)/top
	$(call scan_netlist,$(SCAN_ENGINE_DB),$(SCAN_DIR)/top/smc_engine.v)
	$(call scan_netlist,$(SCAN_TOP_DB),$(SCAN_DIR)/top/tororo_smc.v)
	$(call scan_trace,$(SCAN_DIR)/top,tororo_smc,8,$(SCAN_DIR)/top/tororo_smc.v $(SCAN_DIR)/top/smc_engine.v)
	$(call sim_expect_pass,tororo_smc_scan_tb,$(SCAN_DIR)/top/shift.log,-nospecify \
		-f $(SCAN_DIR)/top/chains.f $(SCAN_BENCH) $(SIM_PROJECT)/tests/scan/tororo_smc_scan_tb.sv \
		$(SCAN_DIR)/top/tororo_smc.v $(SCAN_DIR)/top/smc_engine.v,SCAN)
	@echo "negative case: chain 5 cut, chain 3 one flop short, chain 1 without a lockup latch"
	$(call scan_broken,$(SCAN_DIR)/top,tororo_smc,8,5 3 1,$(SCAN_DIR)/top/tororo_smc.v,$(SCAN_DIR)/top/smc_engine.v)
	$(call sim_expect_fail,tororo_smc_scan_tb,$(SCAN_DIR)/top/broken_shift.log,-nospecify \
		-f $(SCAN_DIR)/top/chains.f $(SCAN_BENCH) $(SIM_PROJECT)/tests/scan/tororo_smc_scan_tb.sv \
		$(SCAN_DIR)/top/broken.v $(SCAN_DIR)/top/smc_engine.v,SCAN,^SCAN chain 5: .*FAIL)
	grep -Eq '^SCAN chain 3: .*FAIL' $(SCAN_DIR)/top/broken_shift.log
	test $$(grep -Ec '^SCAN chain [02467]: .*PASS' $(SCAN_DIR)/top/broken_shift.log) -eq 5
	@echo "scan-top: PASS"

# Four-state reset check
XCHECK_DIR = $(SIM_PROJECT)/build/xcheck
XCHECK_BENCH = $(SIM_PROJECT)/tests/xcheck
XCHECK_RTL_FILES = smc_pkg.sv $(filter-out smc_pkg.sv,$(sort $(notdir $(wildcard $(SIM_PROJECT)/rtl/*.sv))))
xcheck_rtl = $(addprefix $(1)/,$(XCHECK_RTL_FILES))

# $(call xcheck_drop,FILE,STATEMENT) copies the RTL with the first line that
# holds STATEMENT alone taken out of FILE
define xcheck_drop
	rm -rf $(XCHECK_DIR)/broken_$(basename $(1))
	cp -r $(SIM_PROJECT)/rtl $(XCHECK_DIR)/broken_$(basename $(1))
	sed '0,/^ *$(2)$$/{//d}' $(SIM_PROJECT)/rtl/$(1) > $(XCHECK_DIR)/broken_$(basename $(1))/$(1)
	test $$(diff $(SIM_PROJECT)/rtl/$(1) $(XCHECK_DIR)/broken_$(basename $(1))/$(1) | grep -c '^<') -eq 1 \
		|| { echo "xcheck: the reset line of $(1) was not found"; exit 1; }
endef

xcheck:
	rm -rf $(XCHECK_DIR)
	mkdir -p $(XCHECK_DIR)
	$(call sim_expect_pass,tororo_smc_xcheck_tb,$(XCHECK_DIR)/tororo_smc.log,$(XCHECK_BENCH)/xcheck_pkg.sv \
		$(XCHECK_BENCH)/tororo_smc_xcheck_tb.sv $(call xcheck_rtl,$(SIM_PROJECT)/rtl),XCHECK)
	$(call sim_expect_pass,smc_engine_xcheck_tb,$(XCHECK_DIR)/smc_engine.log,$(XCHECK_BENCH)/xcheck_pkg.sv \
		$(XCHECK_BENCH)/smc_engine_xcheck_tb.sv $(call xcheck_rtl,$(SIM_PROJECT)/rtl),XCHECK)
	@echo "negative case: the register port's BVALID without its reset"
	$(call xcheck_drop,smc_regs.sv,s_axil_bvalid <= 1.b0;)
	$(call sim_expect_fail,tororo_smc_xcheck_tb,$(XCHECK_DIR)/broken_tororo_smc.log,$(XCHECK_BENCH)/xcheck_pkg.sv \
		$(XCHECK_BENCH)/tororo_smc_xcheck_tb.sv $(call xcheck_rtl,$(XCHECK_DIR)/broken_smc_regs),XCHECK,^XCHECK s_axil_bvalid: .*FAIL)
	@echo "negative case: the merge buffer's tx_valid without its reset"
	$(call xcheck_drop,smc_merge.sv,tx_valid <= 1.b0;)
	$(call sim_expect_fail,smc_engine_xcheck_tb,$(XCHECK_DIR)/broken_smc_engine.log,$(XCHECK_BENCH)/xcheck_pkg.sv \
		$(XCHECK_BENCH)/smc_engine_xcheck_tb.sv $(call xcheck_rtl,$(XCHECK_DIR)/broken_smc_merge),XCHECK,^XCHECK tx_valid: .*FAIL)
	@echo "xcheck: PASS"
