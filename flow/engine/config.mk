# smc_engine partition layout

export DESIGN_NAME = smc_engine
export DESIGN_NICKNAME = smc_engine
export PLATFORM = ihp-sg13g2

export ENGINE_FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(abspath $(ENGINE_FLOW_DIR)/../..)
export COMMON_FLOW_DIR := $(PROJECT_DIR)/flow/common
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# Inputs
# The layout takes the functional constraints with scan_en and test_mode
# free, so that repair also sees the shift paths into the scan inputs.
export SDC_FILE ?= $(ENGINE_FLOW_DIR)/layout.sdc
export ENGINE_FUNC_SDC = $(PROJECT_DIR)/constraints/smc_engine.func.sdc
export ENGINE_SDC := $(SDC_FILE)
POINTER_BANK = RM_IHPSG13_1P_256x32_c2_bm_bist
FANOUT_BANK = RM_IHPSG13_1P_256x64_c2_bm_bist
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(POINTER_BANK).lef $(SRAM_DIR)/lef/$(FANOUT_BANK).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(POINTER_BANK).gds $(SRAM_DIR)/gds/$(FANOUT_BANK).gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(POINTER_BANK)_slow_1p08V_125C.lib \
                              $(SRAM_DIR)/lib/$(FANOUT_BANK)_slow_1p08V_125C.lib
# The SRAM's fast view is characterized at -55 C, the cells' at -40 C.
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(POINTER_BANK)_fast_1p32V_m55C.lib \
                              $(SRAM_DIR)/lib/$(FANOUT_BANK)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(POINTER_BANK)_typ_1p20V_25C.lib \
                             $(SRAM_DIR)/lib/$(FANOUT_BANK)_typ_1p20V_25C.lib
export LOAD_ADDITIONAL_FILES = 0
export CORNERS = slow fast

# Outline
# The core is 4:3 at 53% utilization, counting every flop at its scan twin's
# area (doc/engine_floorplan.rst). The die adds a margin of two sites and
# one row, which keeps the via stacks of the edge rails inside it.
# The areas were given by outline.tcl for the netlist of the frozen RTL
# (commit f5d7312, run engine_route_2) and are fixed here from the freeze
# on; make engine-outline still prints the derivation for a new netlist.
export ENGINE_UTILIZATION = 0.53
export ENGINE_ASPECT = 0.75
export ENGINE_POINTER_BANK = $(POINTER_BANK)
export ENGINE_FANOUT_BANK = $(FANOUT_BANK)
export ENGINE_MARGIN_X = 0.96
export ENGINE_MARGIN_Y = 3.78
export DIE_AREA = 0 0 1164.96 880.74
export CORE_AREA = 0.96 3.78 1164.00 876.96

# Floorplan
export MAKE_TRACKS = $(ENGINE_FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(ENGINE_FLOW_DIR)/fastroute.tcl
export POST_FLOORPLAN_TCL = $(ENGINE_FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(ENGINE_FLOW_DIR)/macro_place.tcl
# Channel between the north fan-out bank and the pointer row, used only
# when the SRAM strips do not fit side by side
export ENGINE_PIN_CHANNEL = 45.36
export MACRO_PLACE_HALO = 0 0
export REMOVE_ABC_BUFFERS = 1

# Scan
export SCAN_ENABLE_PORT = scan_en
export SCAN_CHAINS = 4
export POST_TAPCELL_TCL = $(ENGINE_FLOW_DIR)/scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(ENGINE_FLOW_DIR)/scan_stitch.tcl

# Power grid
export PDN_TCL = $(ENGINE_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(ENGINE_FLOW_DIR)/supply_pins.tcl

# Placement
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1

# Spare cells
# One cluster in each tile of at most SPARE_PITCH over the rows, fixed after
# the first global placement, so that every logic cell lies within
# SPARE_REACH of one. The flops are the chains' own scan flop.
export SPARE_PITCH = 140
export SPARE_REACH = 100
export SPARE_PREFIX = e
export SPARE_GATES = sg13g2_inv_1 sg13g2_inv_1 sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nor2_1 \
	sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_mux2_1 sg13g2_xor2_1 sg13g2_buf_4
export SPARE_TIE = sg13g2_tiehi
export SPARE_FLOP = sg13g2_sdfrbpq_1
export SPARE_FLOP_COUNT = 2
export SPARE_CLOCK_PORT = clk

# Clock tree
# Liberty limits every net to a fanout of 8, the clock too.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 160
# The port budgets count from the mean clock arrival, which exists only once
# the tree is built, so repair runs in our own hook after the constraints
# are read again.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(ENGINE_FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(ENGINE_FLOW_DIR)/cts_repair.tcl
# Hold into the SRAM pins needs a margin at the fast corner: at 0.1 ns one
# layout kept only +0.017 ns at an SRAM data pin once extracted.
export HOLD_SLACK_MARGIN = 0.15
# Setup is repaired to the engine's sign-off goal and a reserve, not to
# zero: a repair that stops at zero left the receive paths at +0.37 ns
# (doc/engine_floorplan.rst, Clock tree and routing).
export SETUP_SLACK_MARGIN = 0.7

# Routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

export POST_GLOBAL_ROUTE_TCL = $(ENGINE_FLOW_DIR)/grt_report.tcl

# Fill
# Plain fill cells only, because the decap cells break rule M1.b.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# Timing ECO on the routed database, in the fill stage: every end under
# ECO_HOLD_MARGIN of hold slack at the fast corner, on the flow's own
# extraction, gets hold buffers with every other cell fixed. The flow's
# extraction gave the spare flops' scan shift 0.05 ns more than sign-off's
# on engine_route_3 (doc/engine_floorplan.rst, Timing ECO).
export POST_DENSITY_FILL_TCL = $(ENGINE_FLOW_DIR)/timing_eco.tcl
export ECO_HOLD_MARGIN = 0.12
