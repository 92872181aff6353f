# ============================================================================
# compact_floorplan.tcl : the released floorplan stage with its own macros
# ============================================================================

# The derivative's floorplan is the released stage, whose die, keep-out, pins
# and grid follow the settings, with the macro placement that the settings
# name in place of the released one. Every other script is sourced as it is.
rename source released_source
proc source {path} {
    if {$path eq "flow/macros.tcl" && [info exists ::MACRO_PLACEMENT]} {
        set path $::MACRO_PLACEMENT
    }
    uplevel 1 [list released_source $path]
}

source flow/floorplan.tcl
