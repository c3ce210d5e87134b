read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# About 800 pixels across the 139.5 um die
save_image -resolution 0.175 $::env(PICTURE)
