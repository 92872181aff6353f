# ============================================================================
# metal_paths.tcl : worst paths through the metal change
# ============================================================================

source flow/load.tcl
source flow/modes.tcl

extract_parasitics -ext_model_file $ROUTE_RC_RULES -for_timing
read_constraints_after_tree

# One line for each net that the change created, at each corner and mode
set nets [get_nets -quiet metal_*]
if {[llength $nets] == 0} {
    error "no net of the metal change in the design"
}
foreach net $nets {
    foreach {scene delay} {slow max fast min shift_slow max shift_fast min} {
        set paths [find_timing_paths -path_delay $delay -scenes $scene -through $net -group_path_count 1]
        if {[llength $paths] == 0} {
            puts [format "Path: %-24s %-10s %-5s none" [get_full_name $net] $scene \
                      [expr {$delay eq "max" ? "setup" : "hold"}]]
            continue
        }
        set path [lindex $paths 0]
        puts [format "Path: %-24s %-10s %-5s %9.1f ps from %s to %s" [get_full_name $net] $scene \
                  [expr {$delay eq "max" ? "setup" : "hold"}] [get_property $path slack] \
                  [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
}
