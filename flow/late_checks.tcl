# ============================================================================
# late_checks.tcl : endpoint check for the stages after the tree
# ============================================================================

# As check_constraints, but an input port that drives nothing is passed over.
# Once the budgets take a reference pin, check_setup lists such ports
# (apb_paddr[1:0] and apb_pwdata[7:5], which the register file leaves unread).
proc check_tree_constraints {} {
    sta::with_output_to_variable report {check_setup -verbose -unconstrained_endpoints}
    set untimed {}
    foreach line [split $report \n] {
        set name [string trim $line]
        if {$name eq "" || [regexp {^(Warning|\[)} $name]} {
            continue
        }
        set bterm [[ord::get_db_block] findBTerm $name]
        if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT" && ![llength [[$bterm getNet] getITerms]]} {
            continue
        }
        lappend untimed $name
    }
    foreach name $untimed {
        puts "Error: unconstrained endpoint $name"
    }
    if {[llength $untimed]} {
        error "[llength $untimed] unconstrained endpoints"
    }
}
