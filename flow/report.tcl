# ============================================================================
# report.tcl : placed timing at the slow and fast corners
# ============================================================================

# Registers whose flat name matches a pattern
proc registers_matching {pattern} {
    set found {}
    foreach cell [all_registers -cells] {
        if {[string match $pattern [get_full_name $cell]]} {
            lappend found $cell
        }
    }
    return $found
}

set report_file $out_dir/timing.rpt
set wns [worst_slack -max -corner slow]
set tns [total_negative_slack -max -corner slow]
set hold_wns [worst_slack -min -corner fast]

set compare_registers [registers_matching u_engine.u_match.*]
set window_banks [get_cells u_engine.u_window.u_window_bank_*.u_macro]

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

sta::with_output_to_variable text {
    puts "Setup at SS: WNS [format %.1f $wns] ps, TNS [format %.1f $tns] ps"
    puts "Hold at FF: WNS [format %.1f $hold_wns] ps"
    puts "\n==== Worst setup paths (SS)"
    report_checks -path_delay max -corner slow -group_path_count 5 -format end
    report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1
    puts "\n==== Compare loop (u_engine.u_match)"
    report_checks -path_delay max -corner slow -from $compare_registers -to $compare_registers \
        -fields {slew cap fanout} -digits 1
    puts "\n==== Window read path (window bank to its register)"
    report_checks -path_delay max -corner slow -from $window_banks -fields {slew cap fanout} -digits 1
    puts "\n==== Worst hold paths (FF)"
    report_checks -path_delay min -corner fast -group_path_count 5 -format end
    puts "\n==== Design"
    report_design_area
}
set channel [open $report_file w]
puts $channel $text
close $channel

puts [format "Placed: WNS %.1f ps, TNS %.1f ps at SS, hold WNS %.1f ps at FF" $wns $tns $hold_wns]
