# ============================================================================
# synth.tcl : gatesyn synthesis of hawfinch at the slow corner
# ============================================================================

source flow/config.tcl

set out_dir $::env(SYNTH_DIR)
set_thread_count $::env(NUM_CORES)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The first library sets the units (ps, fF), so the macros come last.
read_liberty -dont_use $DONT_USE_CELLS [concat $LIB_SLOW $ADDITIONAL_LIBS]
read_lef $TECH_LEF
read_lef [concat $SC_LEF $ADDITIONAL_LEFS]
flow_source $SETRC_FILE

# ----------------------------------------------------------------------------
# Design and settings
# ----------------------------------------------------------------------------

read_rtl -top $DESIGN_NAME $::env(RTL_FILES)

# Registers keep their names and stay even when equal or constant, so that
# the RTL check of sign-off and the equivalence check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_tap_names

set_clock_gating -cells $CLOCK_GATE_CELL

# Paths between registers are built 5% longer than the layout will time
# them, which placement and repair then spend.
set_layout_estimate -figures {derate 0.05}

read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synthesize -stages $out_dir/stages
write_hints $out_dir/hints
write_netlist $out_dir/$DESIGN_NAME.v
write_register_record $out_dir/registers.tsv

report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 5 > $out_dir/paths.txt

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

set cell_count 0
set slvt_count 0
set cell_area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[get_property $cell is_macro]} {
        set macro_area [expr {$macro_area + [get_property $cell area]}]
        continue
    }
    incr cell_count
    set cell_area [expr {$cell_area + [get_property $cell area]}]
    if {[string match *_ASAP7_75t_SL $master]} {
        incr slvt_count
    }
}
set slvt_share [expr {double($slvt_count) / $cell_count}]

set summary [open $out_dir/summary.txt w]
puts $summary [format "cells        %d" $cell_count]
puts $summary [format "slvt_cells   %d" $slvt_count]
puts $summary [format "slvt_share   %.3f" $slvt_share]
puts $summary [format "cell_area    %.1f" $cell_area]
puts $summary [format "macro_area   %.1f" $macro_area]
close $summary
puts [format "Synthesis: %d cells, %.1f%% SLVT, %.1f um2 cells, %.1f um2 macros" \
          $cell_count [expr {100 * $slvt_share}] $cell_area $macro_area]

if {$slvt_share > $SLVT_MAX_SHARE} {
    puts "Error: SLVT share [format %.3f $slvt_share] is over $SLVT_MAX_SHARE"
    exit 1
}
