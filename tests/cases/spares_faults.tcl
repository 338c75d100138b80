# Broken copy of a layout for the spare check (make engine-spares-negative,
# make top-spares-negative). The check must report every fault:
#   - the cluster nearest the middle of the core is removed, so the cells
#     around it are out of reach;
#   - the next cluster with a free inverter loses its XOR, gets that
#     inverter's output connected, a NAND without dont_touch and a flop
#     with it.
# Seen to fail on the final layouts of runs engine_spares_1 (cluster e25
# removed, 29 cells out of reach, the farthest 116.0 um from a cluster) and
# top_spares_1 (s23 removed, 122 cells, 149.9 um), each time with the four
# misses of the damaged cluster too (runs/spares.rst).

read_db $::env(SPARE_GOOD_LAYOUT)
set block [ord::get_db_block]

# Clusters by name, with their middle
set clusters {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_([a-z]+[0-9]+)_} [$inst getName] - cluster]} {
        dict lappend clusters $cluster $inst
    }
}
set core [$block getCoreArea]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2.0}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2.0}]
set ranked {}
dict for {cluster insts} $clusters {
    lassign [[lindex $insts 0] getLocation] x y
    lappend ranked [list [expr {hypot($x - $middle_x, $y - $middle_y)}] $cluster]
}
set ranked [lsort -real -index 0 $ranked]
set removed [lindex $ranked 0 1]

# The damaged cluster is the next one with an inverter that the layout
# leaves free, since an ECO may have used the nearest ones.
set damaged {}
foreach item [lrange $ranked 1 end] {
    foreach inst [dict get $clusters [lindex $item 1]] {
        if {[regexp {_inv_[0-9]+$} [$inst getName]] && [[$inst findITerm Y] getNet] eq "NULL"} {
            set damaged [lindex $item 1]
            set inverter $inst
            break
        }
    }
    if {$damaged ne ""} break
}
if {$damaged eq ""} {
    error "no cluster has a free inverter to damage"
}
puts "faults: cluster $removed removed, cluster $damaged damaged"

# The database refuses to change a dont_touch cell or net, so the flags
# come off first and go back on the damaged cluster, all but the NAND's.
set tie_nets [list [$block findNet "spare_${removed}_high"] [$block findNet "spare_${damaged}_high"]]
foreach net $tie_nets {
    $net setDoNotTouch 0
}
foreach inst [concat [dict get $clusters $removed] [dict get $clusters $damaged]] {
    $inst setDoNotTouch 0
}
set kept {}
foreach inst [dict get $clusters $damaged] {
    if {[regexp {_(inv|nor2|a21oi|o21ai|mux2|buf|nand2_2|tie)} [$inst getName]]} {
        lappend kept $inst
    }
}
foreach inst [dict get $clusters $removed] {
    odb::dbInst_destroy $inst
}
odb::dbInst_destroy [$block findInst "spare_${damaged}_xor2_1"]
[$inverter findITerm Y] connect [odb::dbNet_create $block "spare_${damaged}_fault"]
foreach inst $kept {
    $inst setDoNotTouch 1
}
[lindex $tie_nets 1] setDoNotTouch 1
[$block findInst "spare_${damaged}_flop_1"] setDoNotTouch 1

write_db $::env(SPARE_BROKEN_LAYOUT)
