# ============================================================================
# eco.tcl : hold buffers on the routed design
# ============================================================================

source flow/load.tcl
source flow/modes.tcl
source flow/checks.tcl
source flow/late_checks.tcl

set block [ord::get_db_block]
set out_dir $::env(STAGE_DIR)

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $ROUTE_RC_RULES -for_timing
read_constraints_after_tree

set setup_before [worst_slack -max -scene slow]
set hold_before [worst_slack -min]
puts [format "Extracted: WNS %.1f ps at SS, hold WNS %.1f ps in both modes" $setup_before $hold_before]

# ----------------------------------------------------------------------------
# Hold buffers
# ----------------------------------------------------------------------------

# The cells of the routed design are locked, so that the legalizer moves
# only the new buffers into the gaps that the fillers leave.
remove_fillers
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

# Pins under the margin get a buffer each, because a general hold repair
# padded pins that met the margin too. Each round is routed and extracted
# before the next one is timed.
set added 0
set drc_count 0
for {set round 1} {$round <= $ECO_HOLD_ROUNDS} {incr round} {
    set paths [find_timing_paths -path_delay min -slack_max $ECO_HOLD_MARGIN \
                   -group_path_count 1000 -endpoint_path_count 1]
    set loads [dict create]
    foreach path $paths {
        dict set loads [get_full_name [get_property $path endpoint]] [get_property $path slack]
    }
    if {![dict size $loads]} {
        break
    }

    global_route -start_incremental
    set touched {}
    foreach {load slack} $loads {
        set iterm [$block findITerm $load]
        if {$iterm eq "NULL"} {
            error "hold miss at port $load"
        }
        lappend touched [$iterm getNet]
        set buffer [insert_buffer -buffer_cell $ECO_HOLD_BUFFER -load_pins [get_pins $load] \
                        -buffer_name eco_hold -net_name eco_hold_net]
        puts [format "Hold buffer %s before %s at %.1f ps" [get_full_name $buffer] $load $slack]
        incr added
    }

    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    foreach net $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental

    detailed_route -output_drc $out_dir/drc.rpt -verbose 1
    set channel [open $out_dir/drc.rpt]
    set drc_count [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
    if {$drc_count} {
        error "$drc_count router violations after hold round $round"
    }

    extract_parasitics -ext_model_file $ROUTE_RC_RULES -for_timing
    read_constraints_after_tree
}

foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

filler_placement $FILL_CELLS
global_connect
check_placement

# ----------------------------------------------------------------------------
# Checks and results
# ----------------------------------------------------------------------------

check_supply_pins
check_macros
check_tree_constraints

set setup_after [worst_slack -max -scene slow]
set hold_after [worst_slack -min]
if {$setup_after < $setup_before} {
    error [format "setup WNS fell from %.1f to %.1f ps" $setup_before $setup_after]
}
if {$hold_after < 0} {
    error [format "hold WNS is still %.1f ps" $hold_after]
}

write_db $out_dir/eco.odb
write_def $out_dir/eco.def
puts [format "Hold repaired: %d buffers, WNS %.1f ps at SS, hold WNS %.1f ps, %d router violations" \
          $added $setup_after $hold_after $drc_count]
