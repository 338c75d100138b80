# Flip-flops to scan flip-flops, by database edit. This runs before the power
# grid is built, because the stock scan replacement crashes on IHP once the
# grid exists. SCE goes to the scan enable port's net and SCD to the flop's
# own Q until the chains are stitched.

source [file join [file dirname [info script]] scan_cells.tcl]

proc scan_connect {inst pin net} {
    set term [$inst findITerm $pin]
    if {$term eq "NULL"} {
        error "scan: [$inst getName] has no pin $pin"
    }
    $term connect $net
}

proc scan_swap {enable_port} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable_term [$block findBTerm $enable_port]
    if {$enable_term eq "NULL"} {
        error "scan: no port $enable_port"
    }
    set enable_net [$enable_term getNet]

    set plain {}
    foreach inst [$block getInsts] {
        if {[dict exists $::scan_twin [[$inst getMaster] getName]]} {
            lappend plain $inst
        }
    }

    foreach inst $plain {
        set name [$inst getName]
        set twin [$db findMaster [dict get $::scan_twin [[$inst getMaster] getName]]]
        set nets {}
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net ne "NULL"} {
                dict set nets [[$term getMTerm] getName] $net
            }
        }
        set module [$inst getModule]
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $twin $name]
        if {$module ne "NULL" && $module ne [$block getTopModule]} {
            $module addInst $scan
        }
        dict for {pin net} $nets {
            scan_connect $scan $pin $net
        }
        scan_connect $scan SCE $enable_net
        if {![dict exists $nets Q]} {
            dict set nets Q [odb::dbNet_create $block "${name}_scan_q"]
            scan_connect $scan Q [dict get $nets Q]
        }
        scan_connect $scan SCD [dict get $nets Q]
    }
    puts "scan: [llength $plain] flip-flops replaced by scan flip-flops"
    return [llength $plain]
}
