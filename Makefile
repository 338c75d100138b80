# Tororo-SMC build

.PHONY: all engine top model ci signoff doc-picture doc-pictures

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
