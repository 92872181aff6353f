# ============================================================================
# finish.tcl : final DEF, netlist and routed timing
# ============================================================================

source flow/load.tcl
source flow/modes.tcl

set out_dir $::env(STAGE_DIR)

# The DEF goes out before extraction, which drops the router's patches.
write_def $out_dir/$DESIGN_NAME.def
write_verilog -remove_cells $FILL_CELLS $out_dir/$DESIGN_NAME.v

# ----------------------------------------------------------------------------
# Routed timing
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $ROUTE_RC_RULES -for_timing
read_constraints_after_tree

# Slew of the scan_en tree counts too, which the case analysis hides.
release_scan_enable
sta::with_output_to_variable slew_report {report_check_types -max_slew -max_capacitance -violators}
set limit_count [regexp -all {VIOLATED} $slew_report]
read_constraints_after_tree

set wns [worst_slack -max -scene slow]
set tns [total_negative_slack -max -scene slow]
set hold_wns [worst_slack -min -scene fast]
set shift_hold_wns [worst_slack -min]

sta::with_output_to_variable text {
    puts [format "Setup at SS: WNS %.1f ps, TNS %.1f ps" $wns $tns]
    puts [format "Hold at FF: WNS %.1f ps, %.1f ps over both modes" $hold_wns $shift_hold_wns]
    foreach scene {slow shift_slow} {
        puts "\n==== Worst setup paths ($scene)"
        report_checks -path_delay max -scene $scene -group_path_count 5 -format end
        report_checks -path_delay max -scene $scene -fields {slew cap fanout} -digits 1
    }
    foreach scene {fast shift_fast shift_slow} {
        puts "\n==== Worst hold paths ($scene)"
        report_checks -path_delay min -scene $scene -group_path_count 5 -format end
        report_checks -path_delay min -scene $scene -fields {slew cap fanout} -digits 1
    }
    puts "\n==== Slew and load, scan_en included"
    puts $slew_report
    puts "\n==== Clocks"
    report_clock_skew
    report_clock_skew -hold
    puts "\n==== Design"
    report_design_area
}
set channel [open $out_dir/timing.rpt w]
puts $channel $text
close $channel

puts [format "Finished: WNS %.1f ps, TNS %.1f ps at SS, hold WNS %.1f ps at FF (%.1f ps with shift), %d slew or load misses, extracted" \
          $wns $tns $hold_wns $shift_hold_wns $limit_count]
