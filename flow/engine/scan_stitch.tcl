# Engine spare cells and scan chains, made on a first global placement
source $::env(COMMON_FLOW_DIR)/scan_stitch.tcl
source $::env(COMMON_FLOW_DIR)/spares.tcl

# The pins are fixed at the floorplan, so the flow skips its own first
# placement and we run a plain one here.
global_placement -density [place_density_with_lb_addon]

# The spare flops must exist before the stitch, which then takes them into
# the chains like any other flop.
set core [[ord::get_db_block] getCoreArea]
place_spares [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
stitch_chains $::env(SCAN_CHAINS) {scan_in[%d]} {scan_out[%d]}
