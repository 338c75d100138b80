# Tororo-SMC build

.PHONY: all engine top model ci signoff doc-picture doc-pictures top-extra-drc

all: synth-engine synth-top

# layout, from the partitions' own make includes
engine: engine-place

top: top-place

# the checks that CI runs
ci:
	flow/checks.sh ci

# both levels rebuilt to GDS, their whole sign-off and the project's own
# checks, outside CI
signoff:
	flow/checks.sh signoff

# The README's layout picture, drawn by openroad from the top's latest
# placed DEF; the committed PNG is this target's output.
doc-picture:
	env QT_QPA_PLATFORM=offscreen DEF=build/top/flow/results/ihp-sg13g2/tororo_smc/base/3_place.def \
		PNG=doc/images/tororo_smc_place.png ENGINE_LEF=build/engine/abstract/smc_engine.lef \
		RESOLUTION=4.5 openroad -exit flow/top/picture.tcl

# hand-off views of both levels, under build/handoff
.PHONY: handoff
handoff: handoff-engine handoff-top

# Pictures of the routed levels in the README and the engine floorplan
# document, drawn by openroad from the final DEFs; the committed PNGs are
# this target's output.
PICTURE_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
PICTURE_SRAM_LEF = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
doc-pictures:
	env QT_QPA_PLATFORM=offscreen TECH_LEF=$(PICTURE_PLATFORM)/lef/sg13g2_tech.lef \
		SC_LEF=$(PICTURE_PLATFORM)/lef/sg13g2_stdcell.lef ADDITIONAL_LEFS=build/engine/abstract/smc_engine.lef \
		LAYOUT_DEF=build/top/final/tororo_smc.def LAYOUT_PICTURE=doc/images/tororo_smc_routed.png \
		PICTURE_RESOLUTION=3.2 openroad -exit flow/common/picture.tcl
	env QT_QPA_PLATFORM=offscreen TECH_LEF=$(PICTURE_PLATFORM)/lef/sg13g2_tech.lef \
		SC_LEF=$(PICTURE_PLATFORM)/lef/sg13g2_stdcell.lef \
		ADDITIONAL_LEFS="$(PICTURE_SRAM_LEF)/RM_IHPSG13_1P_256x32_c2_bm_bist.lef $(PICTURE_SRAM_LEF)/RM_IHPSG13_1P_256x64_c2_bm_bist.lef" \
		LAYOUT_DEF=build/engine/final/smc_engine.def LAYOUT_PICTURE=doc/images/smc_engine_routed.png \
		PICTURE_RESOLUTION=1.4 openroad -exit flow/common/picture.tcl

# The kit's extra DRC rules on the final top, with the engines as sign-off
# takes them. They take about an hour, so the top's own sign-off leaves them
# out and this target runs them on a copy of the layout, from a copy of the
# configuration that differs in that one setting.
EXTRA_DRC_WORK = build/extra_drc
top-extra-drc:
	rm -rf $(EXTRA_DRC_WORK)
	mkdir -p $(EXTRA_DRC_WORK)
	cp build/top/final/tororo_smc.def build/top/final/tororo_smc.gds $(EXTRA_DRC_WORK)/
	sed -e 's/^extra_rules = false$$/extra_rules = true/' -e 's|"build/top/final/|"$(EXTRA_DRC_WORK)/|' \
		signoff/tororo_smc.toml > $(EXTRA_DRC_WORK)/tororo_smc.toml
	grep -q '^extra_rules = true$$' $(EXTRA_DRC_WORK)/tororo_smc.toml
	test $$(grep -c '"$(EXTRA_DRC_WORK)/tororo_smc' $(EXTRA_DRC_WORK)/tororo_smc.toml) -eq 2
	signoff run $(EXTRA_DRC_WORK)/tororo_smc.toml --only drc --out $(EXTRA_DRC_WORK)/signoff -j 4

# Step count ECO of release 1.2: the patches under eco/step_count are applied
# to a copy of the sources, constraints, synthesis script, testbench and
# model, so that rtl/, tb/ and model/ keep release 1.1's content.
ECO_WORK = $(CURDIR)/build/eco/step_count
ECO_SOURCES = $(ECO_WORK)/src
ECO_PATCHES = $(sort $(wildcard eco/step_count/*.patch))
ECO_COPIED = $(wildcard rtl/*.sv constraints/* tb/*.sv tb/*.svh model/*.sv) tools/synth.tcl

.PHONY: eco-sources
eco-sources: $(ECO_SOURCES)/applied

$(ECO_SOURCES)/applied: $(ECO_PATCHES) $(ECO_COPIED)
	rm -rf $(ECO_SOURCES)
	mkdir -p $(ECO_SOURCES)/rtl $(ECO_SOURCES)/constraints $(ECO_SOURCES)/tb $(ECO_SOURCES)/model $(ECO_SOURCES)/tools
	cp rtl/*.sv $(ECO_SOURCES)/rtl/
	cp constraints/* $(ECO_SOURCES)/constraints/
	cp tb/*.sv tb/*.svh $(ECO_SOURCES)/tb/
	cp model/*.sv $(ECO_SOURCES)/model/
	cp tools/synth.tcl $(ECO_SOURCES)/tools/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SOURCES) < $$patch || exit 1; done
	touch $@

# Spare cell inventories and pictures of both final levels, as make
# engine-final and make top-final write them, copied to where they are
# committed
.PHONY: spare-views
spare-views:
	cp build/engine/final/smc_engine_spares.tsv views/engine/
	cp build/top/final/tororo_smc_spares.tsv views/top/
	cp build/engine/final/smc_engine_spares.png build/top/final/tororo_smc_spares.png doc/images/

# protocol models, outside CI
model:
	model/murphi/run.sh

# Rules that name a tool live in tools/, whose README says which tool runs
# each step. The engine's include calls make on itself by the last name in
# MAKEFILE_LIST, so it must come last.
include tools/synth.mk
include tools/top_pnr.mk
include tools/reports.mk
include tools/sim.mk
include tools/handoff.mk
include tools/eco.mk

# The step count ECO's register comparison and cone, in Python alone.
# They use the paths and settings of tools/eco.mk, so they stand after it.
.PHONY: eco-registers eco-picture
eco-registers: $(ECO_DIR)/changed_registers.txt

$(ECO_DIR)/changed_registers.txt: $(ECO_SYNTH_DIR)/tororo_smc.v $(SYNTH_DIR)/tororo_smc/tororo_smc.v \
    flow/eco/changed_registers.py flow/eco/netlist.py $(ECO_SCRIPTS)/registers.txt
	rm -f $@
	@# The ECO copies data cones only, so a clock gate new in the target
	@# would leave its registers loading in every cycle.
	test $$(grep -c 'sg13g2_[a-z]*lgcp_' $(ECO_SYNTH_DIR)/tororo_smc.v) \
	    -eq $$(grep -c 'sg13g2_[a-z]*lgcp_' $(SYNTH_DIR)/tororo_smc/tororo_smc.v) \
	    || { echo "the target netlist has clock gates that the frozen one lacks"; exit 1; }
	python3 flow/eco/changed_registers.py --liberty $(ECO_LIBERTY) --macro-lef $(ENGINE_LEF) \
	    --frozen $(SYNTH_DIR)/tororo_smc/tororo_smc.v --frozen-registers $(SYNTH_DIR)/tororo_smc/tororo_smc.registers.tsv \
	    --target $(ECO_SYNTH_DIR)/tororo_smc.v --target-registers $(ECO_SYNTH_DIR)/tororo_smc.registers.tsv \
	    --expected $(ECO_SCRIPTS)/registers.txt --output $@.part
	mv $@.part $@

$(ECO_DIR)/cone.tsv: $(ECO_DIR)/changed_registers.txt $(ECO_RELEASE_INPUTS) \
    flow/eco/layout_cone.py flow/eco/netlist.py $(ECO_SCRIPTS)/settings.mk
	python3 flow/eco/layout_cone.py --liberty $(ECO_LIBERTY) --macro-lef $(ENGINE_LEF) \
	    --target $(ECO_SYNTH_DIR)/tororo_smc.v --target-registers $(ECO_SYNTH_DIR)/tororo_smc.registers.tsv \
	    --layout $(TOP_RESULTS)/6_final.v --layout-registers $(SYNTH_DIR)/tororo_smc/tororo_smc.registers.tsv \
	    --layout-def $(TOP_RESULTS)/6_final.def --changed $< --anchor $(ECO_ANCHOR_REGISTER) \
	    --reach $(ECO_REACH_UM) $(addprefix --keep-loads ,$(ECO_KEEP_LOADS)) --output $@.part
	mv $@.part $@

# Picture of the area that the ECO changed, for its run record, drawn by
# openroad from the ECO's final DEF
ECO_PICTURE = doc/images/top_step_count_2.png
eco-picture:
	env QT_QPA_PLATFORM=offscreen TECH_LEF=$(PICTURE_PLATFORM)/lef/sg13g2_tech.lef \
		SC_LEF=$(PICTURE_PLATFORM)/lef/sg13g2_stdcell.lef ADDITIONAL_LEFS=build/engine/abstract/smc_engine.lef \
		LAYOUT_DEF=$(ECO_FINAL)/tororo_smc.def ECO_ADDED_CELLS=$(ECO_DIR)/added_cells.txt \
		PICTURE_SIZE=400 PICTURE_RESOLUTION=1.25 LAYOUT_PICTURE=$(ECO_PICTURE) \
		openroad -exit $(ECO_SCRIPTS)/picture.tcl

include tools/engine_pnr.mk
