# ============================================================================
# modes.tcl : functional and shift modes timed side by side
# ============================================================================

# Shift mode times clk and pclk as one clock, so its hold between the two
# trees and on the scan ports is seen and repaired only with both modes
# loaded. It gets scenes of its own at both corners.
set_mode func
read_sdc -mode func $::env(SDC_FILE)
set_mode shift
define_scene shift_slow -mode shift -liberty [concat $LIB_SLOW $ADDITIONAL_LIBS]
define_scene shift_fast -mode shift -liberty [concat $LIB_FAST $ADDITIONAL_LIBS]
read_sdc -mode shift $::env(SHIFT_SDC_FILE)
set_mode func

# Port budgets count from the mean arrival at the registers, so both modes
# are read again once the tree and its parasitics exist.
proc read_constraints_after_tree {} {
    set ::clock_tree_built 1
    foreach mode {func shift} file [list $::env(SDC_FILE) $::env(SHIFT_SDC_FILE)] {
        read_sdc -mode $mode $file
        set_mode $mode
        set_propagated_clock [all_clocks]
    }
    set_mode func
}

# scan_en is held in both modes, so the timer gives its nets no slew, and
# repair left an INVx1 on 22 fF there that sign-off read at 339 ps. Repair
# of its buffer tree runs with the case lifted, until the constraints are
# read again.
proc release_scan_enable {} {
    foreach mode {func shift} {
        set_mode $mode
        unset_case_analysis [get_ports scan_en]
    }
    set_mode func
}
