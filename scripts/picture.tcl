# ============================================================================
# picture.tcl : PNG of a placed layout read from DEF
# ============================================================================

source flow/config.tcl

read_lef $TECH_LEF
foreach lef [concat $SC_LEF $ADDITIONAL_LEFS] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells are drawn only from about 0.25 um a pixel down, and the grid and
# tracks would hide them.
set options {}
foreach setting {{Nets/Power false} {Nets/Ground false} {Layers/M1 false} {Layers/M2 false}
                 {Layers/M3 false} {Tracks/Pref false} {Tracks/Non\ Pref false}} {
    lappend options -display_option $setting
}
set resolution 0.25
if {[info exists ::env(PICTURE_RESOLUTION)]} {
    set resolution $::env(PICTURE_RESOLUTION)
}
save_image -resolution $resolution {*}$options $::env(PICTURE_PNG)
