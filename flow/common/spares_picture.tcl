# Layout picture with the spare cells highlighted, drawn offscreen
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# After an ECO, SPARE_STATES names the inventory with a state column. The
# used spares get a highlight group of their own, and since a cell is a
# pixel or two across, each cluster that has some gets a label too.
set used_spares {}
set used_clusters {}
if {[info exists ::env(SPARE_STATES)] && $::env(SPARE_STATES) ne ""} {
    set handle [open $::env(SPARE_STATES)]
    foreach line [split [read $handle] "\n"] {
        lassign [split $line "\t"] name - x y - cluster state
        if {$state eq "used"} {
            lappend used_spares $name
            dict lappend used_clusters $cluster [list $x $y]
        }
    }
    close $handle
}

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
    foreach name $::used_spares {
        gui::highlight_inst $name 1
    }
    dict for {cluster places} $::used_clusters {
        lassign [lindex [lsort -real -index 0 $places] end] x y
        gui::set_display_controls "Misc/Labels" visible true
        add_label -position [list [expr {$x + 12}] $y] -anchor "left center" -color yellow -size 14 \
            "$cluster: [llength $places] used"
    }
    save_image -resolution $::env(PICTURE_RESOLUTION) $::env(LAYOUT_PICTURE)
}
gui::show draw_spares false
