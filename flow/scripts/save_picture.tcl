# -----------------------------------------------------------------------------
# save_picture.tcl: small PNG of a placed DEF
# -----------------------------------------------------------------------------

foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# ---- what is drawn ----
# The supply straps would hide the cells, so they stay out of the picture.
set options {}
foreach layer {M5 M6 M7 M8 M9} {
    lappend options -display_option [list Layers/$layer false]
}
foreach net {Power Ground} {
    lappend options -display_option [list Nets/$net false]
}

save_image -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE_PNG)
