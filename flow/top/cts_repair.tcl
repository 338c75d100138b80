# Repair behind the clock tree

# Spare flops onto the ungated leaves, ahead of the trim that counts them
source [file join $::env(TOP_FLOW_DIR) .. common spare_clock.tcl]
spare_clock_attach 8

# Trunk of the top to the engines' mean arrival
source $::env(TOP_FLOW_DIR)/clock_trim.tcl

# The port budgets count from the mean clock arrival at the registers, which
# exists only once the tree is built, so the constraints are read again. The
# flow has unset SDC_FILE by this step.
set ::clock_tree_built 1
source $::env(TOP_LAYOUT_SDC)
set_propagated_clock [all_clocks]

# Engine reset branch
# The engines' rst_n pins leave the core reset's tree at its root, the
# output of the synchronizer's test bypass, through a buffer of their own,
# so that the top's own reset loads never stand in their path. The reset
# into the engine is the block's worst path, and its budget stays at 2.0 ns
# (doc/timing.rst, Engine port budgets).
set block [ord::get_db_block]
set engine_resets {}
foreach engine {u_engine0 u_engine1 u_engine2 u_engine3} {
    lappend engine_resets [$block findITerm $engine/rst_n]
}
set reset_net [[lindex $engine_resets 0] getNet]
set inversions 0
while 1 {
    set driver {}
    foreach iterm [$reset_net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} {
        utl::error FLW 960 "reset net [$reset_net getName] has no driving cell"
    }
    set master [[$driver getInst] getMaster]
    if {![string match sg13g2_buf_* [$master getName]] && ![string match sg13g2_inv_* [$master getName]]} {
        break
    }
    if {[string match sg13g2_inv_* [$master getName]]} { incr inversions }
    set reset_net [[[$driver getInst] findITerm A] getNet]
}
set branch_cell [expr {$inversions % 2 ? "sg13g2_inv_8" : "sg13g2_buf_8"}]
set branch [odb::dbInst_create $block [[ord::get_db] findMaster $branch_cell] engine_reset_branch]
set branch_net [odb::dbNet_create $block engine_reset]
[$branch findITerm A] connect $reset_net
[$branch findITerm [expr {$inversions % 2 ? "Y" : "X"}]] connect $branch_net
foreach iterm $engine_resets {
    $iterm disconnect
    $iterm connect $branch_net
}
$branch setLocation {*}[[$driver getInst] getLocation]
$branch setPlacementStatus PLACED
utl::info FLW 961 "engine resets branch from [$reset_net getName] through $branch_cell"

# Nets left without loads by the branch go, and the branch gets its buffers
eliminate_dead_logic
estimate_parasitics -placement
repair_design_helper
estimate_parasitics -placement

# Slack before repair
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

repair_timing_helper

# The timing-driven placement and the repair can rewrite a gate's loads and
# leave the gate driving nothing (one inverter in the control hub). Such
# cells are removed so that every placed cell serves the function.
eliminate_dead_logic
detailed_placement
check_placement -verbose

set ::env(TOP_STAGE_NAME) cts
source $::env(TOP_FLOW_DIR)/stage_report.tcl
