# ============================================================================
# parity_procs.tcl : shared steps of the window parity ECO
# ============================================================================

# ----------------------------------------------------------------------------
# Placement of the closed design
# ----------------------------------------------------------------------------

# Every cell of the closed design that is still present sits where it sat.
# The list is written once, by the patch step, before any edit.
proc write_closed_places {path} {
    set channel [open $path w]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
            continue
        }
        puts $channel [list [$inst getName] {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    }
    close $channel
}

proc count_moved_cells {path} {
    set block [ord::get_db_block]
    set moved 0
    set channel [open $path]
    while {[gets $channel line] >= 0} {
        lassign $line name x y orient
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            continue
        }
        if {[$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient} {
            puts "Error: $name moved from ($x $y $orient) to ([$inst getLocation] [$inst getOrient])"
            incr moved
        }
    }
    close $channel
    return $moved
}

proc count_resized_cells {path} {
    set block [ord::get_db_block]
    set resized 0
    set channel [open $path]
    while {[gets $channel line] >= 0} {
        lassign $line name x y orient master_name
        set inst [$block findInst $name]
        if {$inst ne "NULL" && [[$inst getMaster] getName] ne $master_name} {
            puts "Resized: $name from $master_name to [[$inst getMaster] getName]"
            incr resized
        }
    }
    close $channel
    return $resized
}

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------

proc router_violations {path} {
    set channel [open $path]
    set count [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
    return $count
}

# Nets whose pins changed lose their wires and are routed again. A pin
# without an access point (DRT-1231) can stop the router on a net that was
# not touched, and a crowded spot can leave violations between new and old
# wires. Every net named there loses its wires too, and the router runs
# again on the updated global routes. For a metal-only change
# (KEEP_ROUTED_NETS=1) every net that has its wires is named first to the
# router, which then moves it last and makes way with the new wires, so that
# few nets besides the changed ones are routed again.
proc route_changed_nets {drc_file} {
    global_route -end_incremental
    set keep_routed [expr {[info exists ::env(KEEP_ROUTED_NETS)] && $::env(KEEP_ROUTED_NETS)}]
    set options {}
    set count -1
    for {set attempt 1} {$attempt <= 4} {incr attempt} {
        if {$keep_routed} {
            set routed {}
            foreach net [[ord::get_db_block] getNets] {
                if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
                    lappend routed [$net getName]
                }
            }
            set options [list -first_nets $routed]
        }
        if {[catch {detailed_route -output_drc $drc_file -verbose 1 {*}$options} message]} {
            set names [lmap {line name} [regexp -all -inline {DRT-1231[^\n]*?net (\S+)} $message] {set name}]
            if {![llength $names]} {
                error $message
            }
            puts "Router: pin access on [llength $names] nets"
        } else {
            set count [router_violations $drc_file]
            if {!$count} {
                break
            }
            set channel [open $drc_file]
            set names [lmap {line name} [regexp -all -inline {net:(\S+)} [read $channel]] {set name}]
            close $channel
            puts "Router: $count violations after call $attempt, on [llength [lsort -unique $names]] nets"
        }
        global_route -start_incremental
        foreach name [lsort -unique $names] {
            set net [[ord::get_db_block] findNet $name]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        global_route -end_incremental
    }
    return $count
}

proc destroy_wires {nets} {
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

# Setup at SS and hold at FF in both modes, and hold over every scene
proc extracted_timing {} {
    extract_parasitics -ext_model_file $::ROUTE_RC_RULES -for_timing
    read_constraints_after_tree
    set any_hold [worst_slack -min -scene fast]
    foreach scene {shift_fast slow shift_slow} {
        set any_hold [expr {min($any_hold, [worst_slack -min -scene $scene])}]
    }
    return [list [worst_slack -max -scene slow] [total_negative_slack -max -scene slow] \
                 [worst_slack -max -scene shift_slow] [worst_slack -min -scene fast] \
                 [worst_slack -min -scene shift_fast] $any_hold]
}

proc timing_line {timing} {
    lassign $timing setup tns shift_setup hold shift_hold any_hold
    format "WNS %.1f ps, TNS %.1f ps at SS (shift %.1f ps), hold WNS %.1f ps at FF (shift %.1f ps, any scene %.1f ps)" \
        $setup $tns $shift_setup $hold $shift_hold $any_hold
}
