# Tororo-SMC build: synthesis, equivalence, layout and models
#
# The tool-specific rules are in tools/*.mk (tools/README.rst says which tool
# runs each step). Every result goes to build/.

.PHONY: all engine top model

all: synth-engine synth-top

# layout, from the partitions' own make includes
engine: engine-place

top: top-place

# protocol models, outside CI
model:
	model/murphi/run.sh

# The engine's include calls make on itself by the last name in
# MAKEFILE_LIST, so it must come last.
include tools/synth.mk
include tools/top_pnr.mk
include tools/engine_pnr.mk
