# ============================================================================
# image.tcl    picture of a placed layout
# ============================================================================

read_lef $::env(TECH_LEF)
foreach lef_file [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef_file
}
read_def $::env(DEF_FILE)

save_image -width 2000 $::env(IMAGE_FILE)
