# Reset synchronizers' first stages beside their ports
# A first stage takes its asynchronous reset from the port within the
# port's 3.75 ns and one core period. The placer put the core reset's
# synchronizer near the middle of the die, where its second stage drives
# the reset tree, and left 1.25 mm of wire and two repeaters between the
# port's buffer and the first stage (+0.54 ns at sign-off). Each first stage
# therefore moves next to its port's input buffer after global placement,
# so the long wire runs between the two stages, inside a whole period.
# Detailed placement then legalizes it.

set block [ord::get_db_block]
set moved 0
foreach inst [$block getInsts] {
    if {![string match *first_stage* [$inst getName]] || ![[$inst getMaster] isSequential]} continue
    set d_net [[$inst findITerm D] getNet]
    set anchor {}
    foreach iterm [$d_net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        set input [$driver findITerm A]
        if {$input ne "NULL" && [$input getNet] ne "NULL" && [llength [[$input getNet] getBTerms]]} {
            set anchor $driver
        }
    }
    if {$anchor eq ""} continue
    $inst setLocation {*}[$anchor getLocation]
    $inst setPlacementStatus PLACED
    incr moved
    utl::info FLW 990 "[$inst getName] moved beside [$anchor getName]"
}
if {!$moved} {
    utl::error FLW 991 "no reset synchronizer's first stage is fed from a port buffer"
}
