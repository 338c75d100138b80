# Layout picture from a DEF: openroad -exit picture.tcl, with DEF, PNG and
# ENGINE_LEF in the environment and QT_QPA_PLATFORM=offscreen
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $::env(ENGINE_LEF)
read_def $::env(DEF)
save_image -resolution [expr {[info exists ::env(RESOLUTION)] ? $::env(RESOLUTION) : 1.5}] $::env(PNG)
