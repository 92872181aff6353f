# ============================================================================
# metal_hold.tcl : hold of the metal change from spare buffers
# ============================================================================

source flow/load.tcl
source flow/modes.tcl
source flow/parity_procs.tcl
source flow/clock_procs.tcl
source flow/spare_settings.tcl
source flow/spare_procs.tcl

set block [ord::get_db_block]
set out_dir $::env(STAGE_DIR)
set cell_count [llength [$block getInsts]]

set timing [extracted_timing]
puts "Extracted: [timing_line $timing]"

# ----------------------------------------------------------------------------
# Rounds of spare buffers
# ----------------------------------------------------------------------------

# No cell can be added, so a pin under the hold margin gets the nearest free
# spare buffer ahead of it. Each round is routed and extracted before the
# next is timed.
set buffers {}
set rerouted {}
for {set round 1} {$round <= $SPARE_HOLD_ROUNDS} {incr round} {
    set loads [hold_misses $SPARE_HOLD_MARGIN]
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
        set buffer [take_spare $SPARE_HOLD_BUFFER [center [$iterm getInst]]]
        set net [odb::dbNet_create $block metal_hold_[llength $buffers]]
        move_pin [$buffer findITerm A] [$iterm getNet]
        move_pin [$buffer findITerm Y] $net
        move_pin $iterm $net
        lappend buffers [$buffer getName]
        puts [format "Hold buffer %s before %s at %.1f ps" [$buffer getName] $load $slack]
    }
    lappend rerouted {*}$touched
    set timing [route_round $touched $out_dir/drc.rpt $round]
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

set moved [count_moved_cells $::env(CLOSED_PLACES)]
set added [expr {[llength [$block getInsts]] - $cell_count}]
set channel [open $out_dir/touched.txt w]
puts $channel [join [lsort -unique $rerouted] \n]
close $channel
write_db $out_dir/hold.odb
lassign $timing setup tns shift_setup hold shift_hold any_hold
puts [format "Hold: %d spare buffers, %d nets rerouted, %d cells moved, %d added, %s" \
          [llength $buffers] [llength [lsort -unique $rerouted]] $moved $added [timing_line $timing]]
if {$moved || $added || $setup < 0 || $shift_setup < 0 || $any_hold < 0} {
    error "negative slack, moved or added cells after the hold rounds"
}
