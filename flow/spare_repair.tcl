# ============================================================================
# spare_repair.tcl : hold on the new scan links
# ============================================================================

source flow/load.tcl
source flow/modes.tcl
source flow/parity_procs.tcl
source flow/spare_settings.tcl
source flow/spare_procs.tcl

set block [ord::get_db_block]
set out_dir $::env(STAGE_DIR)

set released [dict create]
set channel [open $::env(CLOSED_PLACES)]
while {[gets $channel line] >= 0} {
    dict set released [lindex $line 0] 1
}
close $channel

set timing [extracted_timing]
puts "Extracted: [timing_line $timing]"

# ----------------------------------------------------------------------------
# Rounds of hold buffers
# ----------------------------------------------------------------------------

# Each pin under the margin gets a buffer ahead of it, and every round is
# routed and extracted before the next is timed. Released cells stay
# locked, so only the buffers move.
set hold_count 0
set rerouted {}
for {set round 1} {$round <= $SPARE_HOLD_ROUNDS} {incr round} {
    set loads [hold_misses $SPARE_HOLD_MARGIN]
    if {![dict size $loads]} {
        break
    }

    set locked {}
    foreach inst [$block getInsts] {
        if {[dict exists $released [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    global_route -start_incremental
    set new_cells {}
    foreach {load slack} $loads {
        if {[$block findITerm $load] eq "NULL"} {
            error "hold miss at port $load"
        }
        set buffer [insert_buffer -buffer_cell $SPARE_HOLD_BUFFER -load_pins [get_pins $load] \
                        -buffer_name spare_hold -net_name spare_hold_net]
        lappend new_cells [get_full_name $buffer]
        puts [format "Hold buffer %s before %s at %.1f ps" [get_full_name $buffer] $load $slack]
        incr hold_count
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    set touched {}
    foreach name $new_cells {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                lappend touched [$net getName]
            }
        }
    }
    lappend rerouted {*}$touched
    set timing [route_round $touched $out_dir/drc.rpt $round]
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

set moved [count_moved_cells $::env(CLOSED_PLACES)]
if {![file exists $out_dir/drc.rpt]} {
    close [open $out_dir/drc.rpt w]
}
write_db $out_dir/repair.odb
lassign $timing setup tns shift_setup hold shift_hold any_hold
puts [format "Repaired: %d hold buffers, %d nets rerouted, %d released cells moved, %s" \
          $hold_count [llength [lsort -unique $rerouted]] $moved [timing_line $timing]]
if {$moved || $setup < 0 || $shift_setup < 0 || $any_hold < 0} {
    error "negative slack or moved cells after repair"
}
