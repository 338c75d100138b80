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

include tools/engine_pnr.mk
