# Tororo-SMC top level, floorplan through detailed placement

export DESIGN_NAME = tororo_smc
export DESIGN_NICKNAME = tororo_smc
export PLATFORM = ihp-sg13g2

export TOP_FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(abspath $(TOP_FLOW_DIR)/../..)

# Inputs
export SDC_FILE ?= $(PROJECT_DIR)/constraints/tororo_smc.func.sdc
export TOP_SDC := $(SDC_FILE)
export ENGINE_LEF ?= $(PROJECT_DIR)/build/engine/abstract/smc_engine.lef
export ENGINE_SLOW_LIB ?= $(PROJECT_DIR)/build/engine/abstract/smc_engine_slow.lib
export ENGINE_FAST_LIB ?= $(PROJECT_DIR)/build/engine/abstract/smc_engine_fast.lib
export ADDITIONAL_LEFS = $(ENGINE_LEF)
export ADDITIONAL_SLOW_LIBS = $(ENGINE_SLOW_LIB)
export ADDITIONAL_FAST_LIBS = $(ENGINE_FAST_LIB)
export LOAD_ADDITIONAL_FILES = 0
export CORNERS = slow fast

# Floorplan
# The die follows from the engine outline: two engines, the channel and two
# supply margins give the height, and 3:2 gives the width. The spine is what
# is left between the west and east engines.
export TOP_CHANNEL = 37.80
export TOP_MARGIN_NS = 64.26
export TOP_WEST_MARGIN = 20.16
export TOP_EAST_SETBACK = 135.0
export TOP_KEEPOUT = 100.0
export TOP_AREA := $(shell tclsh $(TOP_FLOW_DIR)/die_size.tcl $(ENGINE_LEF))
export DIE_AREA = $(TOP_AREA)
export CORE_AREA = $(TOP_AREA)
export FOOTPRINT_TCL = $(TOP_FLOW_DIR)/floorplan.tcl
export PRE_IO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/pins.tcl
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2 Metal4
export MAKE_TRACKS = $(TOP_FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(TOP_FLOW_DIR)/fastroute.tcl
export POST_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/scan_swap.tcl
export REMOVE_ABC_BUFFERS = 1
export MACRO_PLACE_HALO = 4 4

# Power grid
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW_DIR)/bars.tcl

# Placement
export PLACE_DENSITY = 0.45
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/scan_stitch.tcl
export SKIP_REPORT_METRICS = 1

# Routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
