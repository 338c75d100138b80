# Tororo-SMC build

.PHONY: all engine top model ci

all: synth-engine synth-top

# layout, from the partitions' own make includes
engine: engine-place

top: top-place

# the checks that CI runs
ci:
	.ci/checks.sh

# protocol models, outside CI
model:
	model/murphi/run.sh

# Rules that name a tool live in tools/, whose README says which tool runs
# each step. The engine's include calls make on itself by the last name in
# MAKEFILE_LIST, so it must come last.
include tools/synth.mk
include tools/top_pnr.mk
include tools/engine_pnr.mk
