# laypnr's own options in the held-wire ECO route

# laypnr's detailed router cures antennas by itself, with cells among other
# means. Bridges to another layer alone keep every base layer as it is.
set ::eco_route_detail_options {-bridge_antennas}

# Opens, dead ends and rings by metal alone, which the final session counts
# on the spliced layout
proc eco_route_open_count {} {
    return [check_wiring]
}
