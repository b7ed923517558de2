# ============================================================================
# picture.tcl
# Layout picture of a placed stage
# ============================================================================

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Supply straps would hide the cells under them
set options [list -resolution $::env(PICTURE_RESOLUTION) \
    -display_option {Nets/Power false} -display_option {Nets/Ground false}]
if {[info exists ::env(PICTURE_AREA)] && $::env(PICTURE_AREA) ne ""} {
    lappend options -area $::env(PICTURE_AREA)
}
save_image {*}$options $::env(PICTURE_PNG)
