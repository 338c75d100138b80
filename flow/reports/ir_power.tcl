# Instance power of one level in one workload, from the bench's dump

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set level $::env(IR_LEVEL)
set reports $::env(IR_REPORTS)
file mkdir $reports

# typical corner, as sign-off takes power
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $sram/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib
read_liberty $sram/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib
if {$level eq "top"} {
    read_liberty $::env(IR_ENGINE_LIB)
}
read_db $::env(IR_DB)
read_sdc $::env(IR_SDC)
read_spef $::env(IR_SPEF)

proc read_activity {scope} {
    set window {}
    if {$::env(IR_VCD_BEGIN) ne ""} {
        set window [list -begin_time $::env(IR_VCD_BEGIN) -end_time $::env(IR_VCD_END)]
    }
    read_vcd -nets -scope $scope {*}$window $::env(IR_VCD)
    with_output_to_variable text {report_activity_annotation}
    if {![regexp {vcd\s+(\d+)} $text -> pins] || $pins == 0} {
        error "no pin of $scope annotated from $::env(IR_VCD)"
    }
    return $pins
}

proc total_power {} {
    set watts 0.0
    foreach inst [sta::network_leaf_instances] {
        set watts [expr {$watts + [lindex [sta::instance_power $inst [sta::cmd_scene]] end]}]
    }
    return $watts
}

# activity
# The engine is taken with the activity of the copy that draws most. Each
# copy's own figure goes to the top, which counts an engine as one sink.
set engine_names {u_engine0 u_engine1 u_engine2 u_engine3}
if {$level eq "engine"} {
    set powers [open $reports/engine_power.tsv w]
    set worst_power 0
    foreach engine $engine_names {
        set pins [read_activity $::env(IR_VCD_SCOPE)/$engine]
        set watts [total_power]
        puts "power $engine [format %.3f [expr {$watts * 1e3}]] mW, $pins pins from the dump"
        puts $powers "$engine\t$watts"
        if {$watts > $worst_power} {
            set worst_power $watts
            set worst_engine $engine
        }
    }
    close $powers
    read_activity $::env(IR_VCD_SCOPE)/$worst_engine
    set note "activity of $worst_engine"
} else {
    read_activity $::env(IR_VCD_SCOPE)
    set note "top cells, engines at their own runs"
}

# instance table, in sign-off's layout
set table [open $reports/instances.tsv w]
puts $table "instance\tcell\ttotal_w"
set total 0.0
foreach inst [sta::network_leaf_instances] {
    set name [string map {\\ {}} [get_full_name $inst]]
    set watts [lindex [sta::instance_power $inst [sta::cmd_scene]] end]
    if {$level eq "top" && [lsearch -exact $engine_names $name] >= 0} continue
    puts $table "$name\t[get_property $inst ref_name]\t$watts"
    set total [expr {$total + $watts}]
}
if {$level eq "top"} {
    foreach line [split [string trim [read [open $::env(IR_ENGINE_POWER)]]] "\n"] {
        lassign [split $line "\t"] engine watts
        puts $table "$engine\tsmc_engine\t$watts"
        set total [expr {$total + $watts}]
    }
}
close $table
puts "power $level: [format %.3f [expr {$total * 1e3}]] mW ($note) from $::env(IR_VCD_NOTE)"
