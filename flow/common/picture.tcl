# Layout picture of a DEF, drawn offscreen
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Blockages/*" visible true
gui::set_display_controls "Pin Markers" visible true
foreach layer {Metal1 Metal2 Metal3 Metal4 GatPoly Activ Cont Via1 Via2 Via3 Via4 TopVia1 TopVia2 TopMetal2} {
    gui::set_display_controls "Layers/$layer" visible false
}
save_image -resolution $::env(PICTURE_RESOLUTION) $::env(LAYOUT_PICTURE)
