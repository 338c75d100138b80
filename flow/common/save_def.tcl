# A stage's database as DEF, for the picture and for sign-off's early run
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_db $::env(LAYOUT_DB)
write_def $::env(LAYOUT_DEF)
