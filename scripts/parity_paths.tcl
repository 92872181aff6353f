# ============================================================================
# parity_paths.tcl : worst paths beside the window banks
# ============================================================================

source flow/load.tcl
source flow/modes.tcl

extract_parasitics -ext_model_file $ROUTE_RC_RULES -for_timing
read_constraints_after_tree

# Path groups by their pins
set window_banks [get_cells -quiet {*.u_window_bank_*.u_macro}]
if {[llength $window_banks] != 8} {
    error "found [llength $window_banks] window banks, not 8"
}
set groups [dict create \
    read  [list -through [get_pins -of_objects $window_banks -filter "direction == output"]] \
    write [list -to [get_pins -of_objects $window_banks -filter "direction == input"]]]

# The parity check exists only after the ECO
set check_registers [get_cells -quiet $::env(CHECK_REGISTERS)]
if {[llength $check_registers] > 0} {
    dict set groups check [list -to [get_pins -of_objects $check_registers -filter "direction == input"]]
}

foreach {group selection} $groups {
    foreach {scene delay} {slow max fast max slow min fast min} {
        set paths [find_timing_paths -path_delay $delay -scene $scene {*}$selection -group_path_count 1]
        if {[llength $paths] == 0} {
            error "no $delay path in group $group at $scene"
        }
        set path [lindex $paths 0]
        puts [format "Path: %-5s %-4s %-5s %7.1f ps from %s to %s" $group $scene \
                  [expr {$delay eq "max" ? "setup" : "hold"}] \
                  [get_property $path slack] \
                  [get_full_name [get_property $path startpoint]] \
                  [get_full_name [get_property $path endpoint]]]
    }
}
