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
EXTRA_DRC_WORK ?= build/extra_drc
EXTRA_DRC_CONFIG ?= signoff/tororo_smc.toml
EXTRA_DRC_FINAL ?= build/top/final
top-extra-drc:
	rm -rf $(EXTRA_DRC_WORK)
	mkdir -p $(EXTRA_DRC_WORK)
	cp $(EXTRA_DRC_FINAL)/tororo_smc.def $(EXTRA_DRC_FINAL)/tororo_smc.gds $(EXTRA_DRC_WORK)/
	sed -e 's/^extra_rules = false$$/extra_rules = true/' \
		-e 's#^\(def\|gds\) = "$(EXTRA_DRC_FINAL)/#\1 = "$(EXTRA_DRC_WORK)/#' \
		$(EXTRA_DRC_CONFIG) > $(EXTRA_DRC_WORK)/tororo_smc.toml
	grep -q '^extra_rules = true$$' $(EXTRA_DRC_WORK)/tororo_smc.toml
	test $$(grep -c '^\(def\|gds\) = "$(EXTRA_DRC_WORK)/tororo_smc' $(EXTRA_DRC_WORK)/tororo_smc.toml) -eq 2
	signoff run $(EXTRA_DRC_WORK)/tororo_smc.toml --only drc --out $(EXTRA_DRC_WORK)/signoff -j 4

# Spare cell inventories and pictures of both final levels, as make
# engine-final and make top-final write them, copied to where they are
# committed
.PHONY: spare-views
spare-views:
	cp build/engine/final/smc_engine_spares.tsv views/engine/
	cp build/top/final/tororo_smc_spares.tsv views/top/
	cp build/engine/final/smc_engine_spares.png build/top/final/tororo_smc_spares.png doc/images/

# Credit error ECO on release 1.3's top: the patches under eco/credit_error
# are applied to a copy of the sources, constraints, synthesis script,
# testbench and models, so that rtl/, tb/ and model/ keep release 1.3's
# content.
ECO_NAME = credit_error
ECO_WORK = $(CURDIR)/build/eco/$(ECO_NAME)
ECO_SOURCES = $(ECO_WORK)/src
ECO_PATCHES = $(sort $(wildcard eco/$(ECO_NAME)/*.patch))
ECO_COPIED = $(wildcard rtl/*.sv constraints/* tb/*.sv tb/*.svh model/*.sv model/murphi/*) tools/synth.tcl

.PHONY: eco-sources
eco-sources: $(ECO_SOURCES)/applied

$(ECO_SOURCES)/applied: $(ECO_PATCHES) $(ECO_COPIED)
	rm -rf $(ECO_SOURCES)
	mkdir -p $(ECO_SOURCES)/rtl $(ECO_SOURCES)/constraints $(ECO_SOURCES)/tb $(ECO_SOURCES)/model/murphi $(ECO_SOURCES)/tools
	cp rtl/*.sv $(ECO_SOURCES)/rtl/
	cp constraints/* $(ECO_SOURCES)/constraints/
	cp tb/*.sv tb/*.svh $(ECO_SOURCES)/tb/
	cp model/*.sv $(ECO_SOURCES)/model/
	cp model/murphi/* $(ECO_SOURCES)/model/murphi/
	cp tools/synth.tcl $(ECO_SOURCES)/tools/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SOURCES) < $$patch || exit 1; done
	touch $@

# protocol models, outside CI, with Debian's rumur and a C compiler, which
# tools/packages.sh installs where it can
model:
	tools/packages.sh rumur cc
	model/murphi/run.sh

# the same on the credit error ECO's patched models
.PHONY: model-eco
model-eco: eco-sources
	tools/packages.sh rumur cc
	$(ECO_SOURCES)/model/murphi/run.sh

# Rules that name a tool live in tools/, whose README says which tool runs
# each step. The engine's include calls make on itself by the last name in
# MAKEFILE_LIST, so it must come last.
include tools/synth.mk
include tools/top_pnr.mk
include tools/reports.mk
include tools/sim.mk
include tools/handoff.mk
include tools/eco.mk
include tools/eco_bench.mk
include tools/eco_route.mk
include tools/eco_checks.mk

# Pin lists of both levels, taken once from release 1.2's LEF views, and the
# check that holds a layout or an abstract to them. PIN_LEF names a LEF file
# or REVISION:PATH in the history, PIN_RELEASE the release that it is from:
#   make engine-pin-list PIN_LEF=e574d3b:views/engine/smc_engine.lef PIN_RELEASE='release 1.2 (tag v1.2)'
# The layouts' paths come from the layout includes below.
PIN_LIST_SCRIPT = flow/common/pin_list.py
ENGINE_PIN_LIST = flow/engine/pin_list.tsv
TOP_PIN_LIST = flow/top/pin_list.tsv
PIN_CASE_WORK = build/pin_case

.PHONY: engine-pin-list top-pin-list engine-pins-placed engine-pins-final engine-pins-abstract \
	top-pins-placed top-pins-final pins-moved

engine-pin-list: PIN_LIST = $(ENGINE_PIN_LIST)
top-pin-list: PIN_LIST = $(TOP_PIN_LIST)
engine-pin-list top-pin-list:
	test -n "$(PIN_LEF)" -a -n "$(PIN_RELEASE)" || { echo "give PIN_LEF and PIN_RELEASE"; exit 1; }
	python3 $(PIN_LIST_SCRIPT) take --lef '$(PIN_LEF)' --release '$(PIN_RELEASE)' \
		--command-line "make $@ PIN_LEF=$(PIN_LEF) PIN_RELEASE='$(PIN_RELEASE)'" --output $(PIN_LIST)

engine-pins-placed:
	python3 $(PIN_LIST_SCRIPT) check --list $(ENGINE_PIN_LIST) --def $(ENGINE_RESULTS)/3_place.def

engine-pins-final:
	python3 $(PIN_LIST_SCRIPT) check --list $(ENGINE_PIN_LIST) --def $(ENGINE_FINAL)/smc_engine.def

engine-pins-abstract:
	python3 $(PIN_LIST_SCRIPT) check --list $(ENGINE_PIN_LIST) --lef $(ENGINE_ABSTRACT)/smc_engine.lef

top-pins-placed:
	python3 $(PIN_LIST_SCRIPT) check --list $(TOP_PIN_LIST) --def $(TOP_RESULTS)/3_place.def

top-pins-final:
	python3 $(PIN_LIST_SCRIPT) check --list $(TOP_PIN_LIST) --def $(TOP_FINAL)/tororo_smc.def

# The check on copies of both placed layouts with one pin moved, which it
# must fail: an engine core pin by one track, and a top mesh pin past its
# neighbour, which also changes the order along the north edge
pins-moved:
	tests/cases/pin_moved.sh $(ENGINE_PIN_LIST) $(ENGINE_RESULTS)/3_place.def \
		core_spike_valid 0 0.42 $(PIN_CASE_WORK)/engine
	tests/cases/pin_moved.sh $(TOP_PIN_LIST) $(TOP_RESULTS)/3_place.def \
		'mesh_n_rx_flit[5]' 4.8 0 $(PIN_CASE_WORK)/top

include tools/engine_pnr.mk
