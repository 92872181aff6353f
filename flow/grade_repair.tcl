# ============================================================================
# grade_repair.tcl : last setup and slew misses on the routed grade
# ============================================================================

source flow/load.tcl
source flow/modes.tcl
source flow/checks.tcl
source flow/late_checks.tcl
source flow/parity_procs.tcl
source flow/clock_procs.tcl

set block [ord::get_db_block]
set out_dir $::env(STAGE_DIR)

proc cell_masters {} {
    set result [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set result [$inst getName] [[$inst getMaster] getName]
    }
    return $result
}

# Slew and load on extracted wires, with the scan_en tree, which the case
# analysis hides from the timer
proc limit_misses {} {
    release_scan_enable
    sta::with_output_to_variable report {report_check_types -max_slew -max_capacitance -violators}
    read_constraints_after_tree
    regexp -all {VIOLATED} $report
}

set timing [extracted_timing]
set misses [limit_misses]
puts "Extracted: [timing_line $timing], $misses slew or load misses"

# Fill follows the implant of its neighbours, so it is placed again after
# the swaps.
remove_fillers
set before [cell_masters]

# ----------------------------------------------------------------------------
# SRAM clock lead
# ----------------------------------------------------------------------------

# The tree stage picks each SRAM clock buffer's net on placement estimates.
# Extracted, one window bank led its registers by 8 ps where the tree stage
# read 28, so a buffer under a quarter of MACRO_CLOCK_LEAD, measured as the
# clock report does, moves one tree net up.
proc sram_leads {} {
    set leads {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set drivers [macro_drivers $inst]
        foreach pin_name $::MACRO_CLOCK_PINS {
            set iterm [$inst findITerm $pin_name]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                continue
            }
            set own [arrival [get_pins [$inst getName]/$pin_name] slow]
            set lead [expr {[mean [lmap pin $drivers { arrival $pin slow }]] - $own}]
            lappend leads [list [$iterm getNet] $lead]
        }
    }
    return $leads
}

set moved_buffers 0
for {set level 1} {$level < $MACRO_CLOCK_LEVELS} {incr level} {
    set late {}
    foreach entry [sram_leads] {
        lassign $entry net lead
        if {$lead < $MACRO_CLOCK_LEAD / 4.0} {
            lappend late $entry
        }
    }
    if {![llength $late]} {
        break
    }
    global_route -start_incremental
    set touched {}
    foreach entry $late {
        lassign $entry net lead
        set buffer ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set buffer [$iterm getInst]
            }
        }
        set input [$buffer findITerm A]
        set parent [tree_parent [$input getNet]]
        if {$parent eq ""} {
            error "[$buffer getName] has no tree net above its own"
        }
        lappend touched [$input getNet] $parent
        $input disconnect
        $input connect $parent
        puts [format "Macro clock: %s from a lead of %.1f ps at SS to %s" [$buffer getName] $lead [$parent getName]]
        incr moved_buffers
    }
    destroy_wires [lsort -unique $touched]
    if {[route_changed_nets $out_dir/drc.rpt]} {
        error "router violations after the SRAM clock moves"
    }
    set timing [extracted_timing]
    set misses [limit_misses]
    puts "Clock moves $level: [timing_line $timing], $misses slew or load misses"
}

# ----------------------------------------------------------------------------
# Threshold swaps
# ----------------------------------------------------------------------------

# Cells on late paths, and drivers of nets over their slew limit, take a
# faster flavour of their master. The flavours share one footprint and pin
# shapes, so no cell moves and no wire changes.
for {set round 1} {$round <= 3} {incr round} {
    if {[lindex $timing 0] >= 0 && [lindex $timing 2] >= 0 && !$misses} {
        break
    }
    if {[lindex $timing 0] < $SETUP_MARGIN || [lindex $timing 2] < $SETUP_MARGIN} {
        repair_timing -setup -sequence vt_swap -setup_margin $SETUP_MARGIN
    }
    if {$misses} {
        release_scan_enable
        repair_design -case_ports -match_cell_footprint
    }
    set timing [extracted_timing]
    set misses [limit_misses]
    puts "Round $round: [timing_line $timing], $misses slew or load misses"
}

# ----------------------------------------------------------------------------
# Changed cells
# ----------------------------------------------------------------------------

set swapped 0
set added 0
dict for {name master_name} [cell_masters] {
    if {![dict exists $before $name]} {
        puts "Added: $name $master_name"
        incr added
    } elseif {[dict get $before $name] ne $master_name} {
        set inst [$block findInst $name]
        set old_master [[ord::get_db] findMaster [dict get $before $name]]
        if {[$old_master getWidth] != [[$inst getMaster] getWidth]} {
            error "$name changed its size from [dict get $before $name] to $master_name"
        }
        puts "Swapped: $name from [dict get $before $name] to $master_name"
        incr swapped
    }
}
if {$added} {
    error "$added cells added on the routed design"
}

# ----------------------------------------------------------------------------
# Checks and results
# ----------------------------------------------------------------------------

filler_placement $FILL_CELLS
global_connect
check_placement
check_supply_pins
check_macros
check_tree_constraints

write_db $out_dir/repair.odb
lassign $timing setup tns shift_setup hold shift_hold any_hold
puts [format "Repaired: %d SRAM clock buffers moved up the tree, %d cells swapped in place, %s, %d slew or load misses" \
          $moved_buffers $swapped [timing_line $timing] $misses]
if {$setup < 0 || $shift_setup < 0 || $any_hold < 0 || $misses} {
    error "negative slack or limit misses after repair"
}
