# Layout picture with the spare cells highlighted, drawn offscreen
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# Highlights need the viewer, which runs this once it is up. Wires and the
# fill are hidden, so the cells stand out.
proc draw_spares {} {
    gui::clear_highlights -1
    gui::clear_selections
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/Fill cell" visible false
    gui::set_display_controls "Misc/Highlight selected" visible true
    select -name "spare_*" -type Inst -highlight 0
    save_image -resolution $::env(PICTURE_RESOLUTION) $::env(LAYOUT_PICTURE)
}
gui::show draw_spares false
