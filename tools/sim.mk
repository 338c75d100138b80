# Scan shift and memory BIST on the final netlists and the four-state reset check on the RTL, in poppy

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
	grep -E '^$(4) .*FAIL|$(5)' $(2) | sed 's/^/    as expected: /'
endef

.PHONY: scan-engine scan-top bist-netlist xcheck

# Runs go to one folder. The netlist checks take the final netlists of both
# levels, or those named, as in make scan-top NETLIST_TOP=.../6_final.v
SIM_DIR = $(SIM_PROJECT)/build/h_sim
NETLIST_ENGINE ?= $(SIM_PROJECT)/build/engine/final/smc_engine.v
NETLIST_TOP ?= $(SIM_PROJECT)/build/top/final/tororo_smc.v

# $(call netlist_copy,NETLIST,DIR) copies a netlist into the run, so that a
# layout rebuilt meanwhile cannot change it halfway
define netlist_copy
	test -s "$(1)" || { echo "no netlist '$(1)'"; exit 1; }
	cp $(1) $(2)/
	echo "netlist $(1), written $$(date -u -r $(1) '+%F %T UTC'), md5 $$(md5sum < $(2)/$(notdir $(1)) | cut -c1-12)"
endef

# The register port's master of the top-level testbench, and the top with
# its functional ports idle
SIM_ACCESS = $(addprefix $(SIM_PROJECT)/,model/smc_model_pkg.sv tb/smc_tb_pkg.sv tb/smc_tb_axi.sv \
	tests/scan/tororo_smc_test_access.sv)

# Scan shift
SCAN_DIR = $(SIM_DIR)/scan
SCAN_TRACE = python3 $(SIM_PROJECT)/tests/scan/chains.py
SCAN_BENCH = $(SIM_PROJECT)/tests/scan/scan_shift_check.sv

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
	$(call netlist_copy,$(NETLIST_ENGINE),$(SCAN_DIR)/engine)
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
# engines' chains are left whole. A second negative case pulses each reset
# in shift, which the bench's reset assertion must catch.
SCAN_TOP_FILES = -nospecify -f $(SCAN_DIR)/top/chains.f $(SIM_ACCESS) $(SCAN_BENCH) \
	$(SIM_PROJECT)/tests/scan/tororo_smc_scan_tb.sv

scan-top:
	rm -rf $(SCAN_DIR)/top
	mkdir -p $(SCAN_DIR)/top
	$(call netlist_copy,$(NETLIST_ENGINE),$(SCAN_DIR)/top)
	$(call netlist_copy,$(NETLIST_TOP),$(SCAN_DIR)/top)
	$(call scan_trace,$(SCAN_DIR)/top,tororo_smc,8,$(SCAN_DIR)/top/tororo_smc.v $(SCAN_DIR)/top/smc_engine.v)
	$(call sim_expect_pass,tororo_smc_scan_tb,$(SCAN_DIR)/top/shift.log,$(SCAN_TOP_FILES) \
		$(SCAN_DIR)/top/tororo_smc.v $(SCAN_DIR)/top/smc_engine.v,SCAN)
	@echo "negative case: chain 5 cut, chain 3 one flop short, chain 1 without a lockup latch"
	$(call scan_broken,$(SCAN_DIR)/top,tororo_smc,8,5 3 1,$(SCAN_DIR)/top/tororo_smc.v,$(SCAN_DIR)/top/smc_engine.v)
	$(call sim_expect_fail,tororo_smc_scan_tb,$(SCAN_DIR)/top/broken_shift.log,$(SCAN_TOP_FILES) \
		$(SCAN_DIR)/top/broken.v $(SCAN_DIR)/top/smc_engine.v,SCAN,^SCAN chain 5: .*FAIL)
	grep -Eq '^SCAN chain 3: .*FAIL' $(SCAN_DIR)/top/broken_shift.log
	test $$(grep -Ec '^SCAN chain [02467]: .*PASS' $(SCAN_DIR)/top/broken_shift.log) -eq 5
	@echo "negative case: rst_n low for one edge after shift cycle 700, cfg_rst_n after 1400"
	$(call sim_expect_fail,tororo_smc_scan_tb,$(SCAN_DIR)/top/reset_pulse.log,$(SCAN_TOP_FILES) \
		$(SCAN_DIR)/top/tororo_smc.v $(SCAN_DIR)/top/smc_engine.v +reset_pulse=700 +cfg_reset_pulse=1400,SCAN,SCAN FAIL: (rst_n [01] and cfg_rst_n [01] while|the reset assertion failed))
	grep -q 'SCAN FAIL: rst_n 0 and cfg_rst_n 1 while scan_en is 1' $(SCAN_DIR)/top/reset_pulse.log
	grep -q 'SCAN FAIL: rst_n 1 and cfg_rst_n 0 while scan_en is 1' $(SCAN_DIR)/top/reset_pulse.log
	grep -q 'SCAN FAIL: the reset assertion failed 2 times' $(SCAN_DIR)/top/reset_pulse.log
	@echo "scan-top: PASS"

# Memory BIST
# The runs start once from mbist_mode and once from BISTC with no fault.
# Then each of the 16 memories gets one read data bit stuck, at 0 or 1 in
# turn, and the bench checks mbist_fail and the memory that BISTS names.
BIST_DIR = $(SIM_DIR)/bist
BIST_FILES = -nospecify $(SIM_ACCESS) $(SIM_PROJECT)/tests/bist/tororo_smc_bist_tb.sv \
	$(BIST_DIR)/tororo_smc.v $(BIST_DIR)/smc_engine.v
BIST_BITS = 3 17 40 58 11 29 5 63 24 2 47 36 19 8 61 50

bist-netlist:
	rm -rf $(BIST_DIR)
	mkdir -p $(BIST_DIR)
	$(call netlist_copy,$(NETLIST_ENGINE),$(BIST_DIR))
	$(call netlist_copy,$(NETLIST_TOP),$(BIST_DIR))
	$(call sim_expect_pass,tororo_smc_bist_tb,$(BIST_DIR)/clean_port.log,$(BIST_FILES) +start=port,BIST)
	$(call sim_expect_pass,tororo_smc_bist_tb,$(BIST_DIR)/clean_register.log,$(BIST_FILES) +start=register,BIST)
	set -- $(BIST_BITS); \
	for index in $$(seq 0 15); do \
		engine=$$((index / 4)); memory=$$((index % 4)); \
		bit=$$1; shift; [ $$memory -lt 2 ] && bit=$$((bit % 32)); \
		start=port; [ $$((index / 2 % 2)) -eq 1 ] && start=register; \
		log=$(BIST_DIR)/fault_$${engine}_$${memory}.log; \
		$(call sim_run,tororo_smc_bist_tb,$$log,$(BIST_FILES) +start=$$start +stuck_engine=$$engine \
			+stuck_memory=$$memory +stuck_bit=$$bit +stuck_value=$$((index % 2))) \
			|| { tail -25 $$log; echo "engine $$engine memory $$memory: the run failed, see $$log"; exit 1; }; \
		grep -q '^BIST PASS$$' $$log || { tail -25 $$log; echo "no BIST PASS in $$log"; exit 1; }; \
		grep -h '^BIST fault\|^BIST run' $$log | paste -sd' '; \
	done
	@echo "negative case: a stuck bit in memory 0 of engine 1, with a clean run expected"
	$(call sim_expect_fail,tororo_smc_bist_tb,$(BIST_DIR)/unexpected_fault.log,$(BIST_FILES) \
		+start=port +stuck_engine=1 +stuck_memory=0 +stuck_bit=9 +stuck_value=1 +expect_status=00000002,BIST,mbist_fail 1 after the run)
	grep -q 'BISTS 00100006 after the run started from the port, expected 00000002' $(BIST_DIR)/unexpected_fault.log
	@echo "negative case: a stuck bit in memory 1 of engine 3, with memory 2 expected"
	$(call sim_expect_fail,tororo_smc_bist_tb,$(BIST_DIR)/wrong_memory.log,$(BIST_FILES) \
		+start=register +stuck_engine=3 +stuck_memory=1 +stuck_bit=30 +stuck_value=0 +expect_status=40000006,BIST,BISTS 20000006 after the run started from the register. expected 40000006)
	@echo "bist-netlist: PASS"

# Four-state reset check
XCHECK_DIR = $(SIM_DIR)/xcheck
XCHECK_BENCH = $(SIM_PROJECT)/tests/xcheck
XCHECK_SHARED = $(XCHECK_BENCH)/xcheck_pkg.sv $(XCHECK_BENCH)/xcheck_driver.sv
XCHECK_SOURCE ?= $(SIM_PROJECT)/rtl
XCHECK_RTL_FILES = smc_pkg.sv $(filter-out smc_pkg.sv,$(sort $(notdir $(wildcard $(XCHECK_SOURCE)/*.sv))))
xcheck_rtl = $(addprefix $(1)/,$(XCHECK_RTL_FILES))

# $(call xcheck_drop,FILE,STATEMENT) copies the RTL with the first line that
# holds STATEMENT alone taken out of FILE
define xcheck_drop
	rm -rf $(XCHECK_DIR)/broken_$(basename $(1))
	cp -r $(XCHECK_SOURCE) $(XCHECK_DIR)/broken_$(basename $(1))
	sed '0,/^ *$(2)$$/{//d}' $(XCHECK_SOURCE)/$(1) > $(XCHECK_DIR)/broken_$(basename $(1))/$(1)
	test $$(diff $(XCHECK_SOURCE)/$(1) $(XCHECK_DIR)/broken_$(basename $(1))/$(1) | grep -c '^<') -eq 1 \
		|| { echo "xcheck: the reset line of $(1) was not found"; exit 1; }
endef

xcheck:
	rm -rf $(XCHECK_DIR)
	mkdir -p $(XCHECK_DIR)
	$(call sim_expect_pass,tororo_smc_xcheck_tb,$(XCHECK_DIR)/tororo_smc.log,$(XCHECK_SHARED) \
		$(XCHECK_BENCH)/tororo_smc_xcheck_tb.sv $(call xcheck_rtl,$(XCHECK_SOURCE)),XCHECK)
	$(call sim_expect_pass,smc_engine_xcheck_tb,$(XCHECK_DIR)/smc_engine.log,$(XCHECK_SHARED) \
		$(XCHECK_BENCH)/smc_engine_xcheck_tb.sv $(call xcheck_rtl,$(XCHECK_SOURCE)),XCHECK)
	@echo "negative case: the register port's BVALID without its reset"
	$(call xcheck_drop,smc_regs.sv,s_axil_bvalid <= 1.b0;)
	$(call sim_expect_fail,tororo_smc_xcheck_tb,$(XCHECK_DIR)/broken_tororo_smc.log,$(XCHECK_SHARED) \
		$(XCHECK_BENCH)/tororo_smc_xcheck_tb.sv $(call xcheck_rtl,$(XCHECK_DIR)/broken_smc_regs),XCHECK,^XCHECK s_axil_bvalid: .*FAIL)
	@echo "negative case: the merge buffer's tx_valid without its reset"
	$(call xcheck_drop,smc_merge.sv,tx_valid <= 1.b0;)
	$(call sim_expect_fail,smc_engine_xcheck_tb,$(XCHECK_DIR)/broken_smc_engine.log,$(XCHECK_SHARED) \
		$(XCHECK_BENCH)/smc_engine_xcheck_tb.sv $(call xcheck_rtl,$(XCHECK_DIR)/broken_smc_merge),XCHECK,^XCHECK tx_valid: .*FAIL)
	@echo "xcheck: PASS"

# Testbenches with the bound engine checks
# Every run of each testbench in four states, and the negative cases in
# tests/cases, each of which must stop first on its own check. The runs are
# the plusargs of design.json and designs/smc_engine.json.
BENCH_DIR ?= $(SIM_PROJECT)/build/bench
bench_runs = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(1))
BENCH_ENGINE_FILES = $(call xcheck_rtl,$(SIM_PROJECT)/rtl) $(addprefix $(SIM_PROJECT)/,model/smc_model_pkg.sv \
	tb/smc_engine_tb_pkg.sv tb/smc_engine_tb_bench.sv tb/smc_engine_checks.sv tb/smc_engine_tb.sv)
BENCH_TOP_FILES = $(call xcheck_rtl,$(SIM_PROJECT)/rtl) $(addprefix $(SIM_PROJECT)/,model/smc_model_pkg.sv \
	tb/smc_tb_pkg.sv tb/smc_tb_axi.sv tb/smc_engine_checks.sv tb/tororo_smc_tb.sv)
ENGINE_CHECKS = ingest_no_overflow:u_ingest.u_checks.ingest_no_overflow \
	walker_queue_no_overflow:u_walker.u_checks.queue_no_overflow \
	skid_no_overflow:u_skid.u_checks.skid_no_overflow \
	match_one_hot:u_merge.u_checks.match_one_hot \
	match_not_released:u_merge.u_checks.match_not_released \
	open_in_valid:u_merge.u_checks.open_in_valid \
	expand_queue_no_overflow:u_expand.u_checks.queue_no_overflow \
	flit_not_empty:u_expand.u_checks.flit_not_empty

# $(call bench_all,TOP,DIR,FILES,RUNS) runs each plusarg in RUNS and fails
# at the end if any run did not exit 0 with BENCH PASS
define bench_all
	test -n "$(PDK_ROOT)" -a -d "$(SIM_KIT)" || { echo "PDK_ROOT does not lead to the IHP kit"; exit 1; }
	rm -rf $(2)
	mkdir -p $(2)
	status=0; for run in $(4); do \
		log=$(2)/$${run#+test=}.log; \
		if $(call sim_run,$(1),$$log,-I$(SIM_PROJECT)/tb $(3) $$run +period_ns=7.5) \
				&& grep -q '^BENCH PASS$$' $$log; then \
			echo "$(1) $$run: pass"; \
		else \
			echo "$(1) $$run: FAIL, see $$log"; status=1; \
		fi; \
	done; exit $$status
endef

# $(call bench_checks,TOP,DIR,FILES,RUN,ENGINE) runs TOP with no force, which
# must pass, and once for each check, whose first failed assertion must be
# that check in ENGINE
define bench_checks
	test -n "$(PDK_ROOT)" -a -d "$(SIM_KIT)" || { echo "PDK_ROOT does not lead to the IHP kit"; exit 1; }
	rm -rf $(2)
	mkdir -p $(2)
	$(call sim_expect_pass,$(1),$(2)/none.log,-I$(SIM_PROJECT)/tb -I$(SIM_PROJECT)/tests/cases $(3) +$(4) +check=none +period_ns=7.5,BENCH)
	! grep -q 'concurrent assertion failed' $(2)/none.log
	status=0; for pair in $(ENGINE_CHECKS); do \
		check=$${pair%%:*}; expected=$(1).$(5).$${pair#*:}; log=$(2)/$$check.log; \
		if $(call sim_run,$(1),$$log,-I$(SIM_PROJECT)/tb -I$(SIM_PROJECT)/tests/cases $(3) +$(4) +check=$$check +period_ns=7.5); then \
			echo "$(1) $$check: the run passed"; status=1; continue; fi; \
		first=$$(grep -m1 -A1 'concurrent assertion failed' $$log | sed -n 's/.*Scope: *//p'); \
		if [ "$$first" = "$$expected" ]; then \
			echo "$(1) $$check: fails as expected, $$(grep -c 'concurrent assertion failed' $$log) times on $$first"; \
		else \
			echo "$(1) $$check: first failed assertion '$$first', not $$expected, see $$log"; status=1; \
		fi; \
	done; exit $$status
endef

.PHONY: bench-engine bench-top engine-checks

bench-engine:
	$(call bench_all,smc_engine_tb,$(BENCH_DIR)/engine,$(BENCH_ENGINE_FILES),$(call bench_runs,$(SIM_PROJECT)/designs/smc_engine.json))

bench-top:
	$(call bench_all,tororo_smc_tb,$(BENCH_DIR)/top,$(BENCH_TOP_FILES),$(call bench_runs,$(SIM_PROJECT)/design.json))

engine-checks:
	$(call bench_checks,smc_engine_checks_neg,$(BENCH_DIR)/checks_engine,$(BENCH_ENGINE_FILES) $(SIM_PROJECT)/tests/cases/smc_engine_checks_neg.sv,test=burst,tb.dut)
	$(call bench_checks,tororo_smc_checks_neg,$(BENCH_DIR)/checks_top,$(BENCH_TOP_FILES) $(SIM_PROJECT)/tests/cases/tororo_smc_checks_neg.sv,test=workload,tb.dut.u_engine2)
	@echo "engine-checks: PASS"
