# Engine scan chains, stitched on a first global placement
source $::env(COMMON_FLOW_DIR)/scan_stitch.tcl

# The pins are fixed at the floorplan, so the flow skips its own first
# placement and we run a plain one here.
global_placement -density [place_density_with_lb_addon]
stitch_chains $::env(SCAN_CHAINS) {scan_in[%d]} {scan_out[%d]}
