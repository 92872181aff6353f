# ============================================================================
# picture.tcl : PNG of a layout read from DEF
# ============================================================================

source flow/config.tcl

read_lef $TECH_LEF
foreach lef [concat $SC_LEF $ADDITIONAL_LEFS] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Wires, grid, fill, taps and tracks are hidden, so that the macros, the
# keep-out, the placed cells and the pins stay readable.
set hidden {Nets/Signal Nets/Clock Nets/Reset Nets/Tie\ off Nets/Scan Nets/Analog
            Nets/Power Nets/Ground Instances/Physical/Fill\ cell Instances/Physical/Welltap
            Tracks/Pref Tracks/Non\ Pref}
set options {}
foreach control $hidden {
    lappend options -display_option [list $control false]
}

set resolution 0.25
if {[info exists ::env(PICTURE_RESOLUTION)]} {
    set resolution $::env(PICTURE_RESOLUTION)
}
save_image -resolution $resolution {*}$options $::env(PICTURE_PNG)
