# Layout picture of a DEF, drawn offscreen
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)
save_image -resolution $::env(PICTURE_RESOLUTION) $::env(LAYOUT_PICTURE)
