# ============================================================================
# checks.tcl : checks that stop a layout stage
# ============================================================================

# Every supply pin of every instance is on a net of its kind
proc check_supply_pins {} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                puts "Error: supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
                incr open
            }
        }
    }
    foreach net {VDD VSS} {
        check_power_grid -net $net
    }
    if {$open} {
        error "$open supply pins are not connected"
    }
}

# Macros are placed, fixed, inside the core, on the grid and apart
proc check_macros {} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set core [$block getCoreArea]
    set grid_x [expr {round($::MACRO_GRID_X * $dbu)}]
    set grid_y [expr {round($::MACRO_GRID_Y * $dbu)}]
    set faults {}
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        set box [$inst getBBox]
        set x1 [$box xMin]
        set y1 [$box yMin]
        set x2 [$box xMax]
        set y2 [$box yMax]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is not fixed"
        }
        if {[$inst getOrient] ni {R0 MY MX R180}} {
            lappend faults "$name has orientation [$inst getOrient]"
        }
        if {$x1 < [$core xMin] || $y1 < [$core yMin] || $x2 > [$core xMax] || $y2 > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        if {$x1 % $grid_x || $y1 % $grid_y} {
            lappend faults "$name is off the macro grid"
        }
        foreach other $boxes {
            lassign $other other_name ox1 oy1 ox2 oy2
            if {$x1 < $ox2 && $ox1 < $x2 && $y1 < $oy2 && $oy1 < $y2} {
                lappend faults "$name overlaps $other_name"
            }
        }
        foreach blockage [$block getBlockages] {
            set keepout [$blockage getBBox]
            if {$x1 < [$keepout xMax] && [$keepout xMin] < $x2 && $y1 < [$keepout yMax] && [$keepout yMin] < $y2} {
                lappend faults "$name overlaps a placement blockage"
            }
        }
        lappend boxes [list $name $x1 $y1 $x2 $y2]
    }
    foreach fault $faults {
        puts "Error: macro $fault"
    }
    if {[llength $faults]} {
        error "[llength $faults] macro faults"
    }
}

# No endpoint is left untimed. Scan inputs that are not stitched yet drive
# nothing and are passed over.
proc check_constraints {} {
    sta::with_output_to_variable report {check_setup -verbose -unconstrained_endpoints}
    set untimed {}
    foreach line [split $report \n] {
        set name [string trim $line]
        if {$name eq "" || [regexp {^(Warning|\[)} $name]} {
            continue
        }
        if {[regexp {^(.*)/SI$} $name -> inst_name]} {
            set inst [[ord::get_db_block] findInst $inst_name]
            if {$inst ne "NULL" && [[$inst findITerm SI] getNet] eq "NULL"} {
                continue
            }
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
