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

# Register comparison of the release's synthesized top with the target:
# exactly the registers of flow/eco/credit_error/registers.txt may differ.
# The inputs are built already and are only read here.
include $(ECO_PROJECT)/flow/eco/credit_error/settings.mk

ECO_PATCH_DIR = $(ECO_PROJECT)/build/eco/credit_error/layout
ECO_PATCH_SCRIPTS = $(ECO_PROJECT)/flow/eco/credit_error
ECO_PATCH_SOURCES = $(ECO_PROJECT)/build/eco/credit_error/src
ECO_RELEASE_NETLIST = $(ECO_PROJECT)/build/synth/tororo_smc/tororo_smc.v
ECO_RELEASE_REGISTERS = $(ECO_PROJECT)/build/synth/tororo_smc/tororo_smc.registers.tsv
ECO_CELL_LIBERTY = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
ECO_RELEASE_TOP = $(TOP_RESULTS)

.PHONY: eco-registers eco-patch
eco-registers: $(ECO_PATCH_DIR)/changed_registers.txt

$(ECO_PATCH_DIR)/changed_registers.txt: $(ECO_PATCH_SCRIPTS)/registers.txt \
    $(ECO_PROJECT)/flow/eco/changed_registers.py $(ECO_PROJECT)/flow/eco/netlist.py
	rm -f $@
	mkdir -p $(ECO_PATCH_DIR)
	for file in $(ECO_SYNTH_DIR)/tororo_smc.v $(ECO_SYNTH_DIR)/tororo_smc.registers.tsv \
	    $(ECO_RELEASE_NETLIST) $(ECO_RELEASE_REGISTERS); do \
	    test -f $$file || { echo "missing $$file"; exit 1; }; done
	python3 $(ECO_PROJECT)/flow/eco/changed_registers.py --liberty $(ECO_CELL_LIBERTY) --macro-lef $(ENGINE_LEF) \
	    --frozen $(ECO_RELEASE_NETLIST) --frozen-registers $(ECO_RELEASE_REGISTERS) \
	    --target $(ECO_SYNTH_DIR)/tororo_smc.v --target-registers $(ECO_SYNTH_DIR)/tororo_smc.registers.tsv \
	    --expected $(ECO_PATCH_SCRIPTS)/registers.txt --output $@.part
	mv $@.part $@

# Netlist patch of the credit error ECO on a copy of release 1.3's final
# top: laypnr runs the scripts of flow/eco/credit_error, one session a
# corner wherever timing is read. The release's files are read, never
# made, so they are checked here rather than named as prerequisites.
ECO_PATCH_THREADS = 4
ECO_PATCH_LAYPNR = env PROJECT_DIR=$(ECO_PROJECT) ECO_LAYOUT=$(ECO_PATCH_DIR) \
    ENGINE_LIB_SLOW=$(ENGINE_SLOW_LIB) ENGINE_LIB_FAST=$(ENGINE_FAST_LIB) \
    /usr/local/bin/laypnr -threads $(ECO_PATCH_THREADS) -exit
ECO_PATCH_COMMON = $(ECO_PATCH_SCRIPTS)/common.tcl $(ECO_PATCH_SCRIPTS)/settings.mk $(ECO_PATCH_SCRIPTS)/patch.txt

# $(call eco_patch_step,LOG,SCRIPT[,ENVIRONMENT]) runs one session
define eco_patch_step
	$(if $(3),env $(3)) $(ECO_PATCH_LAYPNR) $(ECO_PATCH_SCRIPTS)/$(2).tcl > $(ECO_PATCH_DIR)/$(1).log 2>&1 \
	    || { tail -20 $(ECO_PATCH_DIR)/$(1).log; exit 1; }
	grep -h 'ECO-' $(ECO_PATCH_DIR)/$(1).log | grep -v 'ECO-0013' || true
endef

$(ECO_PATCH_DIR)/release_slow.spef $(ECO_PATCH_DIR)/release_fast.spef: $(ECO_PATCH_DIR)/release_%.spef: \
    $(ECO_PROJECT)/flow/common/scale_spef.py $(ECO_PATCH_SCRIPTS)/settings.mk
	test -f $(ECO_RELEASE_TOP)/6_final.spef
	mkdir -p $(ECO_PATCH_DIR)
	python3 $(ECO_PROJECT)/flow/common/scale_spef.py $(ECO_RELEASE_TOP)/6_final.spef $@.part \
	    $(if $(filter slow,$*),$(ECO_SLOW_FACTOR),$(ECO_FAST_FACTOR))
	mv $@.part $@

$(ECO_PATCH_DIR)/clock_release_%.txt: $(ECO_PATCH_DIR)/release_%.spef $(ECO_PATCH_SCRIPTS)/clock.tcl $(ECO_PATCH_COMMON)
	rm -f $@
	$(call eco_patch_step,clock_release_$*,clock,ECO_CORNER=$* ECO_CLOCK_DB=$(ECO_RELEASE_TOP)/6_final.odb \
	    ECO_CLOCK_SPEF=$< ECO_CLOCK_OUT=$@)

ECO_SPARE_ACCESS = $(ECO_PROJECT)/build/eco/credit_error/route/spare_access.tsv

$(ECO_PATCH_DIR)/1_patch.odb: $(ECO_PATCH_DIR)/clock_release_slow.txt $(ECO_PATCH_DIR)/clock_release_fast.txt \
    $(ECO_PATCH_SCRIPTS)/apply.tcl $(ECO_PATCH_COMMON) $(ECO_SPARE_ACCESS)
	rm -f $@
	test -f $(ECO_RELEASE_TOP)/6_final.odb
	$(call eco_patch_step,1_patch,apply,ECO_START_DB=$(ECO_RELEASE_TOP)/6_final.odb \
	    ECO_CLOCK_SLOW=$(ECO_PATCH_DIR)/clock_release_slow.txt ECO_CLOCK_FAST=$(ECO_PATCH_DIR)/clock_release_fast.txt \
	    ECO_SPARE_ACCESS=$(ECO_SPARE_ACCESS))

$(ECO_PATCH_DIR)/1_patch.def $(ECO_PATCH_DIR)/1_patch.v $(ECO_PATCH_DIR)/touched_nets.tsv: $(ECO_PATCH_DIR)/1_patch.odb
	test -f $@

# Timing before the route, on the release's extraction scaled to sign-off's
# corners with the patch's nets estimated
$(ECO_PATCH_DIR)/patch_nominal.spef: $(ECO_PATCH_DIR)/1_patch.odb $(ECO_PATCH_SCRIPTS)/estimate_spef.py
	python3 $(ECO_PATCH_SCRIPTS)/estimate_spef.py $(ECO_RELEASE_TOP)/6_final.spef $(ECO_PATCH_DIR)/touched_places.tsv \
	    $(ECO_WIRE_OHM_PER_UM) $(ECO_WIRE_FF_PER_UM) 1000 $@.part
	mv $@.part $@

$(ECO_PATCH_DIR)/patch_slow.spef $(ECO_PATCH_DIR)/patch_fast.spef: $(ECO_PATCH_DIR)/patch_%.spef: \
    $(ECO_PATCH_DIR)/patch_nominal.spef $(ECO_PROJECT)/flow/common/scale_spef.py
	python3 $(ECO_PROJECT)/flow/common/scale_spef.py $< $@.part \
	    $(if $(filter slow,$*),$(ECO_SLOW_FACTOR),$(ECO_FAST_FACTOR))
	mv $@.part $@

# One session a corner and mode. The ends come from the patched top at the
# slow corner in functional mode, and every other session reads them.
ECO_TIMING_MODES = func shift mbist

# $(call eco_timing_rule,STAGE,CORNER,MODE,DATABASE)
define eco_timing_rule
$(ECO_PATCH_DIR)/timing_$(1)_$(2)_$(3).txt: $(ECO_PATCH_DIR)/$(1)_$(2).spef $(ECO_PATCH_SCRIPTS)/timing.tcl \
    $(if $(filter patch_slow_func,$(1)_$(2)_$(3)),$(ECO_PATCH_DIR)/1_patch.odb,$(ECO_PATCH_DIR)/timing_patch_slow_func.txt)
	rm -f $$@
	$$(call eco_patch_step,timing_$(1)_$(2)_$(3),timing,ECO_CORNER=$(2) ECO_MODE=$(3) ECO_TIMING_STAGE=$(1) \
	    ECO_TIMING_DB=$(4) ECO_TIMING_SPEF=$(ECO_PATCH_DIR)/$(1)_$(2).spef ECO_TIMING_OUT=$$@)
endef
$(foreach corner,slow fast,$(foreach mode,$(ECO_TIMING_MODES),\
    $(eval $(call eco_timing_rule,patch,$(corner),$(mode),$(ECO_PATCH_DIR)/1_patch.odb))\
    $(eval $(call eco_timing_rule,release,$(corner),$(mode),$(ECO_RELEASE_TOP)/6_final.odb))))

$(ECO_PATCH_DIR)/clock_check_%.txt: $(ECO_PATCH_DIR)/patch_%.spef $(ECO_PATCH_SCRIPTS)/clock.tcl
	rm -f $@
	$(call eco_patch_step,clock_check_$*,clock,ECO_CORNER=$* ECO_CLOCK_DB=$(ECO_PATCH_DIR)/1_patch.odb \
	    ECO_CLOCK_SPEF=$< ECO_CLOCK_OUT=$@.part ECO_CLOCK_PAIRS=$(ECO_PATCH_DIR)/flag_flops.txt)
	mv $@.part $@

ECO_TIMING_FILES = $(foreach stage,release patch,$(foreach corner,slow fast,$(foreach mode,$(ECO_TIMING_MODES),\
    $(ECO_PATCH_DIR)/timing_$(stage)_$(corner)_$(mode).txt)))

$(ECO_PATCH_DIR)/timing_before_route.rpt: $(ECO_TIMING_FILES) $(ECO_PATCH_SCRIPTS)/timing_report.py
	rm -f $@
	python3 $(ECO_PATCH_SCRIPTS)/timing_report.py $(ECO_PATCH_DIR) "$(ECO_TIMING_MODES)" $(ECO_SETUP_FLOOR) \
	    $(ECO_HOLD_FLOOR) $(ECO_HOLD_MARGIN) $@.part || { mv $@.part $@.failed; exit 1; }
	mv $@.part $@

# Proofs before layout. The patched netlist against the target netlist,
# register by register as sign-off's equiv compares them, and eqcheck of
# the patched netlist against the patched RTL, with the engine a black box,
# scan_en held at 0 and the scan outputs off both designs.
$(ECO_PATCH_DIR)/proof_target.txt: $(ECO_PATCH_DIR)/1_patch.odb $(ECO_PATCH_SCRIPTS)/prove.py $(ECO_PROJECT)/flow/eco/netlist.py
	rm -f $@
	python3 $(ECO_PATCH_SCRIPTS)/prove.py --liberty $(ECO_CELL_LIBERTY) --macro-lef $(ENGINE_LEF) \
	    --target $(ECO_SYNTH_DIR)/tororo_smc.v --target-registers $(ECO_SYNTH_DIR)/tororo_smc.registers.tsv \
	    --patched $(ECO_PATCH_DIR)/1_patch.v --release-registers $(ECO_RELEASE_REGISTERS) \
	    --flags $(ECO_PATCH_DIR)/flag_flops.txt --output $@.part || { mv $@.part $@.failed; exit 1; }
	mv $@.part $@

ECO_EQ_DIR = $(ECO_PATCH_DIR)/equivalence
ECO_EQ_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

$(ECO_PATCH_DIR)/proof_rtl.txt: $(ECO_PATCH_DIR)/1_patch.odb $(ECO_PROJECT)/tools/eqcheck_remove_port.py
	rm -rf $@ $(ECO_EQ_DIR)
	mkdir -p $(ECO_EQ_DIR)/in
	cp -r $(ECO_SYNTH_DIR)/stages $(ECO_EQ_DIR)/in/stages
	cp $(ECO_PATCH_DIR)/1_patch.v $(ECO_EQ_DIR)/in/net.v
	python3 $(ECO_PROJECT)/tools/eqcheck_remove_port.py $(ECO_EQ_DIR)/in/net.v tororo_smc scan_out
	cd $(ECO_PATCH_SOURCES) && gatesyn ref --top tororo_smc --lib $(ECO_EQ_LIB) --blackbox smc_engine \
	    --remove-port scan_out -o $(ECO_EQ_DIR)/in/tororo_smc.ref.v rtl/smc_pkg.sv \
	    $$(ls rtl/*.sv | grep -v '/smc_pkg.sv$$') > $(ECO_EQ_DIR)/reference.log 2>&1 \
	    || { tail -20 $(ECO_EQ_DIR)/reference.log; exit 1; }
	{ echo "input_paths:"; \
	  echo "  - ['in/tororo_smc.ref.v', 'in/tororo_smc.ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/tororo_smc.ref.v.boxes']"; \
	  echo "verilog_design1_top: 'tororo_smc'"; \
	  echo "verilog_design2_top: 'tororo_smc'"; \
	  echo "liberty_files: ['$(ECO_EQ_LIB)']"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "hints: ['in/stages']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "control_rule: off"; \
	  echo "threads: $(ECO_PATCH_THREADS)"; \
	  echo "budget_wall_s: 1800"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $(ECO_EQ_DIR)/job.yaml
	cd $$(realpath $(ECO_EQ_DIR)) && eqcheck --config job.yaml > run.log 2>&1 \
	    || { tail -20 $(ECO_EQ_DIR)/run.log; exit 1; }
	grep Verdict $(ECO_EQ_DIR)/run.log > $@

# The patch stage whole: the patched database and its DEF, the touched
# nets for the route, the spares used, both proofs, the clock check of the
# flag flops and the timing before the route
ECO_PATCH_OUTPUTS = $(addprefix $(ECO_PATCH_DIR)/, README.txt 1_patch.odb 1_patch.def touched_nets.tsv \
    spares_used.tsv changed_registers.txt proof_target.txt proof_rtl.txt clock_check_slow.txt \
    clock_check_fast.txt timing_before_route.rpt)

eco-patch: $(ECO_PATCH_OUTPUTS)

$(ECO_PATCH_DIR)/README.txt: $(ECO_PATCH_SCRIPTS)/layout_files.txt
	mkdir -p $(ECO_PATCH_DIR)
	cp $< $@

$(ECO_PATCH_DIR)/spares_used.tsv: $(ECO_PATCH_DIR)/1_patch.odb
	test -f $@
