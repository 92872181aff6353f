# ============================================================================
# parity_repair.tcl : setup and hold repair of the routed patch
# ============================================================================

source flow/load.tcl
source flow/modes.tcl
source flow/parity_procs.tcl

set block [ord::get_db_block]
set out_dir $::env(STAGE_DIR)

set closed_names [dict create]
set channel [open $::env(CLOSED_PLACES)]
while {[gets $channel line] >= 0} {
    dict set closed_names [lindex $line 0] 1
}
close $channel

proc closed_insts {} {
    set result {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $::closed_names [$inst getName]]} {
            lappend result $inst
        }
    }
    return $result
}

proc cell_masters {} {
    set result [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set result [$inst getName] [[$inst getMaster] getName]
    }
    return $result
}

set timing [extracted_timing]
puts "Extracted: [timing_line $timing]"

# ----------------------------------------------------------------------------
# Threshold swap on late paths
# ----------------------------------------------------------------------------

# Cells on paths within the margin take the SLVT flavour of their master,
# closed cells too, since such paths often run through closed logic alone
# that now drives new loads. The flavours share one footprint and pin shapes,
# so no cell moves and no wire changes.
set swap_margin 10
set swapped 0

proc swap_late_paths {} {
    global block timing swap_margin swapped
    for {set pass 1} {$pass <= 3 && min([lindex $timing 0], [lindex $timing 2]) < $swap_margin} {incr pass} {
        set paths [find_timing_paths -path_delay max -slack_max $swap_margin -scenes {slow shift_slow} \
                       -group_path_count 200 -endpoint_path_count 1]
        set count 0
        foreach path $paths {
            foreach point [get_property $path points] {
                set inst [$block findInst [get_full_name [get_cells -of_objects [get_property $point pin]]]]
                if {$inst eq "NULL"} {
                    continue
                }
                set master_name [[$inst getMaster] getName]
                if {![regsub {_ASAP7_75t_(R|L)$} $master_name {_ASAP7_75t_SL} fast_name]} {
                    continue
                }
                set fast_master [[ord::get_db] findMaster $fast_name]
                if {$fast_master ne "NULL" && [$inst swapMaster $fast_master]} {
                    puts "Swapped: [$inst getName] from $master_name to $fast_name"
                    incr count
                }
            }
        }
        incr swapped $count
        set timing [extracted_timing]
        puts "Swap pass $pass: $count cells, [timing_line $timing]"
        if {$count == 0} {
            break
        }
    }
}

swap_late_paths

# ----------------------------------------------------------------------------
# Rounds of repair
# ----------------------------------------------------------------------------

# Pins under the hold margin get a buffer each, as in the closed design's
# hold repair. Setup repair sizes and buffers new cells alone, and may split
# new loads off closed nets, since every closed cell is dont_touch while it
# runs. Left free, it swapped 1,900 closed cells to SLVT and moved 394. Each
# round is routed and extracted before the next is timed.
set hold_count 0
set setup_count 0
set resized 0
set drc_count 0
set rerouted {}
for {set round 1} {$round <= $ECO_HOLD_ROUNDS} {incr round} {
    set paths [find_timing_paths -path_delay min -slack_max $ECO_HOLD_MARGIN \
                   -scenes {fast shift_fast slow shift_slow} -group_path_count 1000 -endpoint_path_count 1]
    set loads [dict create]
    foreach path $paths {
        dict set loads [get_full_name [get_property $path endpoint]] [get_property $path slack]
    }
    set setup_miss [expr {min([lindex $timing 0], [lindex $timing 2]) < 0}]
    if {![dict size $loads] && !$setup_miss} {
        break
    }

    # Closed cells are locked before any edit, because the legalizing of
    # repair shifted two of them by a site even under dont_touch.
    set before [cell_masters]
    set locked {}
    foreach inst [closed_insts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    global_route -start_incremental
    set touched {}
    foreach {load slack} $loads {
        set iterm [$block findITerm $load]
        if {$iterm eq "NULL"} {
            error "hold miss at port $load"
        }
        set buffer [insert_buffer -buffer_cell $ECO_HOLD_BUFFER -load_pins [get_pins $load] \
                        -buffer_name eco_parity_hold -net_name eco_parity_hold_net]
        puts [format "Hold buffer %s before %s at %.1f ps" [get_full_name $buffer] $load $slack]
        incr hold_count
    }

    if {$setup_miss} {
        set closed [closed_insts]
        foreach inst $closed {
            $inst setDoNotTouch 1
        }
        set_dont_touch [get_cells *]
        unset_dont_touch [get_cells [lmap inst [$block getInsts] {
            expr {[dict exists $closed_names [$inst getName]] ? [continue] : [$inst getName]}
        }]]
        repair_timing -setup -setup_margin $SETUP_MARGIN -skip_cell_moves -skip_last_gasp
        foreach inst $closed {
            $inst setDoNotTouch 0
        }
        unset_dont_touch [get_cells *]
    }

    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    # Cells of setup repair take the ECO prefix. Nets on new or resized
    # cells are routed again.
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $closed_names $name] && ![dict exists $before $name] && ![string match eco_* $name]} {
            $inst rename "eco_setup_${round}_$setup_count"
            incr setup_count
        }
    }
    set after [cell_masters]
    dict for {name master_name} $after {
        if {[dict exists $before $name] && [dict get $before $name] eq $master_name} {
            continue
        }
        if {[dict exists $before $name] && ![dict exists $closed_names $name]} {
            incr resized
        }
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                lappend touched $net
            }
        }
    }
    set touched [lsort -unique $touched]
    lappend rerouted {*}[lmap net $touched {$net getName}]
    destroy_wires $touched
    set drc_count [route_changed_nets $out_dir/drc.rpt]
    if {$drc_count} {
        error "$drc_count router violations after repair round $round"
    }
    set timing [extracted_timing]
    puts "Round $round: [timing_line $timing]"
}

swap_late_paths

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

set moved [count_moved_cells $::env(CLOSED_PLACES)]
set closed_resized [count_resized_cells $::env(CLOSED_PLACES)]
if {!$drc_count && ![file exists $out_dir/drc.rpt]} {
    close [open $out_dir/drc.rpt w]
}
write_db $out_dir/repair.odb
lassign $timing setup tns shift_setup hold shift_hold any_hold
puts [format "Repaired: %d hold buffers, %d setup cells added, %d new and %d closed cells resized (%d to SLVT), %d nets rerouted, %d router violations, %d cells moved, %s" \
          $hold_count $setup_count $resized $closed_resized $swapped [llength [lsort -unique $rerouted]] $drc_count $moved [timing_line $timing]]
if {$moved || $setup < 0 || $shift_setup < 0 || $any_hold < 0} {
    error "negative slack or moved cells after repair"
}
