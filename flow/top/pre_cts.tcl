# Before the clock tree

source $::env(TOP_TOOL_SETTINGS)
source [file join $::env(TOP_FLOW_DIR) .. common spare_clock.tcl]
spare_clock_detach

# Engine pin budgets off while the tree is built
# With the budgets of the layout constraints in place the tree builder
# clocked the four engines' pins up to 0.39 ns apart and left the top
# 0.56 ns after them; without them it balanced the engines as before. The
# repair after the tree reads the constraints again and so sets them back.
foreach engine [get_cells -filter "ref_name == smc_engine" *] {
    foreach pin [get_pins [get_full_name $engine]/*] {
        if {[get_property $pin direction] eq "input"} {
            set name [get_property $pin lib_pin_name]
            if {$name ne "clk"} {
                unset_disable_timing -from clk -to $name $engine
            }
            unset_path_exceptions -to $pin
        } else {
            unset_path_exceptions -from $pin
        }
    }
}
