# Tororo-SMC top level layout

export DESIGN_NAME = tororo_smc
export DESIGN_NICKNAME = tororo_smc
export PLATFORM = ihp-sg13g2

export TOP_FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(abspath $(TOP_FLOW_DIR)/../..)

# Inputs
# The layout constraints are the functional ones with scan_en free and the
# engine pins held to the engine's budgets, from the floorplan on, so that
# placement sees the budgets as well as the repair.
export TOP_SDC = $(PROJECT_DIR)/constraints/tororo_smc.func.sdc
export TOP_LAYOUT_SDC = $(TOP_FLOW_DIR)/layout.sdc
export SDC_FILE ?= $(TOP_LAYOUT_SDC)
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
# The west margin carries the west risers of the grid as well as the port
# buffers. At 40.32 um the risers are 16.34 um wide, and the east engines
# move to the next position on the strap lattice, about 137 um from the
# edge, so the spine keeps its width (doc/top_floorplan.rst, IR drop).
export TOP_WEST_MARGIN = 40.32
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

# Spare cells
# As in the engine, one cluster in each tile of at most SPARE_PITCH over the
# rows, fixed after global placement. The port islands get gates only,
# named by SPARE_GATES_ONLY_PREFIX (doc/top_floorplan.rst, Spare cells).
export SPARE_PITCH = 140
export SPARE_REACH = 100
export SPARE_PREFIX = s
export SPARE_GATES_ONLY_PREFIX = p
export SPARE_GATES = sg13g2_inv_1 sg13g2_inv_1 sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nor2_1 \
	sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_mux2_1 sg13g2_xor2_1 sg13g2_buf_4
export SPARE_TIE = sg13g2_tiehi
export SPARE_FLOP = sg13g2_sdfrbpq_1
export SPARE_FLOP_COUNT = 2
export SPARE_CLOCK_PORT = clk

# Clock tree
# Liberty limits every net to a fanout of 8, the clock too. No buffer
# distance is given: at 160 um the engines' branch took 2.0 ns and the top's
# registers 3.6 ns, which the reset inputs' 7.5 ns bound could not carry.
# The tree builder's own spacing gave 0.77 and 2.2 ns.
export CTS_CLUSTER_SIZE = 8
# The tree builder balances the top's registers against the latest register
# in the engine's timing view, so clock_trim.tcl then takes buffers out of
# the top's trunk until the top's registers meet the engines' mean: the
# engines' pin arrival plus TOP_ENGINE_CLOCK_NS. That is the mean delay from
# an engine's clk pin to its registers at the slow corner without derates,
# read by the clock report on the engine's final layout (doc/timing.rst,
# Port budgets across the levels).
export TOP_ENGINE_CLOCK_NS = 1.59
# The trim's aim for the top's registers against the engines' mean, early
# by what sign-off's extraction adds to the top's clock latency over the
# engines' against the placement estimate: 0.18 ns in the release run
export TOP_CLOCK_TRIM_AIM_NS = -0.16
# The same delay at the fast corner, for the earliest arrival at the
# engines' input pins (doc/timing.rst, Engine port budgets)
export TOP_ENGINE_CLOCK_FAST_NS = 0.65
# The block's clk latency that the integration notes hand off, slow and
# fast, which the clock report holds each routed top to within 0.10 ns
export TOP_BLOCK_LATENCY_NS = 2.24
export TOP_BLOCK_LATENCY_FAST_NS = 0.94
# The port budgets count from the mean clock arrival, which exists only once
# the tree is built, so repair runs in our own hook after the constraints
# are read again.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW_DIR)/cts_repair.tcl
# Hold is repaired with 0.07 ns in hand: at 0.05 ns the scan shift into
# spare flops, on clock branches of their own, kept 0.047 ns once extracted.
export HOLD_SLACK_MARGIN = 0.07
# Setup is repaired to the top's sign-off goal and a reserve, not to zero:
# a repair that stopped at zero left the crossbar's output registers at
# +0.49 ns flat. The engine pin bounds of the layout constraints add the
# margin back, so that they keep their own reserve.
export SETUP_SLACK_MARGIN = 0.65

# Routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/antenna_cells.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/grt_report.tcl

# Fill
# Plain fill cells only, because the decap cells break rule M1.b.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# Timing ECO on the routed database, in the fill stage: on the path of each
# engine input within ECO_CHAIN_MARGIN of its budget at the slow corner, a
# buffer whose output slews more than ECO_CHAIN_SLEW gets a stronger drive,
# since the flow's extraction gives long wires less delay than sign-off's;
# a pin within ECO_PIN_MARGIN gets drive 16 and 8 on its last two buffers
# (doc/top_floorplan.rst, Timing ECO).
export POST_DENSITY_FILL_TCL = $(TOP_FLOW_DIR)/timing_eco.tcl
export ECO_CHAIN_MARGIN = 0.5
export ECO_CHAIN_SLEW = 0.3
export ECO_PIN_MARGIN = 0.15
# The top's own paths are repaired to ECO_SETUP_MARGIN on sign-off's
# corners, the kit's nominal extraction with capacitance times 1.12 at the
# slow corner: the top's sign-off goal of 0.567 ns and a reserve.
export ECO_SETUP_MARGIN = 0.62
# cfg_clk's registers may come this far before the engines' at the slow
# corner before the ECO delays their tree by a buffer: the plan's 0.10 ns
# with 0.01 ns in hand. On top_route_13 the ECO read the gap as 0.136 ns
# where sign-off read 0.107 ns, so its reading errs on the safe side.
export ECO_CFG_CLK_GAP = 0.09

# Final
# The engine's layout is merged once the engine is routed; until then its
# cell stays empty in the GDS.
export ENGINE_GDS ?= $(PROJECT_DIR)/build/engine/final/smc_engine.gds
ifneq ($(wildcard $(ENGINE_GDS)),)
export ADDITIONAL_GDS = $(ENGINE_GDS)
else
# The platform sets this list after us, so it is overridden here.
override export GDS_ALLOW_EMPTY = smc_engine
endif
# The grid is judged from the ten taps by ir_estimate.tcl and by sign-off,
# so the final report's own drop analysis, which knows no sources, is left
# out.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
