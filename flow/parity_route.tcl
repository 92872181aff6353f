# ============================================================================
# parity_route.tcl : incremental routing of the changed nets
# ============================================================================

source flow/load.tcl
source flow/modes.tcl
source flow/parity_procs.tcl

set block [ord::get_db_block]
set out_dir $::env(STAGE_DIR)

set names {}
foreach path $::env(TOUCHED_FILES) {
    set channel [open $path]
    lappend names {*}[split [string trim [read $channel]] \n]
    close $channel
}
set touched {}
foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        lappend touched $net
    }
}

# ----------------------------------------------------------------------------
# Routes
# ----------------------------------------------------------------------------

set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
global_route -start_incremental
destroy_wires $touched
set drc_count [route_changed_nets $out_dir/drc.rpt]
set antenna_count [check_antennas -report_file $out_dir/antenna.rpt]

# Every signal net with a driver and a load has wires.
set open_count 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] ne "NULL"} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        puts "Error: net [$net getName] has no wires"
        incr open_count
    }
}

set moved [count_moved_cells $::env(CLOSED_PLACES)]
write_db $out_dir/route.odb

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

set timing [extracted_timing]
puts [format "Routed: %d nets rerouted, %d router violations, %d antenna violations, %d open nets, %d cells moved, %s" \
          [llength $touched] $drc_count $antenna_count $open_count $moved [timing_line $timing]]
if {$drc_count || $open_count || $moved} {
    error "routing left $drc_count router violations and $open_count open nets, $moved cells moved"
}
