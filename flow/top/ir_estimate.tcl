# Static IR estimate of the top's grid at placement, fed at the ten taps
# RESULTS names the flow's results, REPORTS where the voltage and current
# files go, ENGINE_MW the power given to each engine. The engine's power is
# drawn at its TopMetal1 strap ends, as sign-off counts a hardened block, and
# the top's cells take their power from 0.25 toggles per cycle at every input.

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $::env(ENGINE_SLOW_LIB)
read_db $::env(RESULTS)/3_place.odb
source $platform/setRC.tcl
create_clock -name clk -period 7.5 [get_ports clk]
set_power_activity -input -activity 0.25
estimate_parasitics -placement

foreach engine {u_engine0 u_engine1 u_engine2 u_engine3} {
    set_pdnsim_inst_power -inst $engine -power [expr {$::env(ENGINE_MW) / 1000.0}]
}

# Sources on the taps, the supply pins of each net
set block [ord::get_db_block]
foreach net {VDD VSS} {
    set sources [open $::env(REPORTS)/ir_sources_$net.csv w]
    foreach pin [[$block findBTerm $net] getBPins] {
        foreach box [$pin getBoxes] {
            puts $sources [format "%.3f,%.3f,20,%s" \
                [expr {([$box xMin] + [$box xMax]) / 2000.0}] \
                [expr {([$box yMin] + [$box yMax]) / 2000.0}] \
                [expr {$net eq "VDD" ? 1.2 : 0.0}]]
        }
    }
    close $sources
    analyze_power_grid -net $net -vsrc $::env(REPORTS)/ir_sources_$net.csv -enable_em \
        -voltage_file $::env(REPORTS)/ir_voltage_$net.csv -em_outfile $::env(REPORTS)/ir_current_$net.csv
}
