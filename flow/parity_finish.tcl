# ============================================================================
# parity_finish.tcl : fill, final views and timing of the parity ECO
# ============================================================================

source flow/load.tcl
source flow/modes.tcl
source flow/checks.tcl
source flow/late_checks.tcl
source flow/parity_procs.tcl

set block [ord::get_db_block]
set out_dir $::env(STAGE_DIR)

# ----------------------------------------------------------------------------
# Fill and checks
# ----------------------------------------------------------------------------

filler_placement $FILL_CELLS
global_connect
check_placement
check_supply_pins
check_macros

set moved [count_moved_cells $::env(CLOSED_PLACES)]
set resized [count_resized_cells $::env(CLOSED_PLACES)]
if {$moved} {
    error "$moved cells of the closed design moved"
}

set closed_names [dict create]
set channel [open $::env(CLOSED_PLACES)]
while {[gets $channel line] >= 0} {
    dict set closed_names [lindex $line 0] 1
}
close $channel
set added 0
set kept 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        continue
    }
    if {[dict exists $closed_names [$inst getName]]} {
        incr kept
    } else {
        incr added
    }
}
set removed [expr {[dict size $closed_names] - $kept}]

# Cells of the closed design that the patch swept, for the frozen check
set channel [open $out_dir/removed.txt w]
dict for {name flag} $closed_names {
    if {[$block findInst $name] eq "NULL"} {
        puts $channel $name
    }
}
close $channel

# The DEF goes out before extraction, which drops the router's patches.
write_db $out_dir/$DESIGN_NAME.odb
write_def $out_dir/$DESIGN_NAME.def
write_verilog -remove_cells $FILL_CELLS $out_dir/$DESIGN_NAME.v

# ----------------------------------------------------------------------------
# Routed timing
# ----------------------------------------------------------------------------

# The last route of the ECO left the report that counts.
foreach path $::env(DRC_FILES) {
    if {[file exists $path]} {
        set drc_file $path
    }
}
set drc_count [router_violations $drc_file]
set timing [extracted_timing]
lassign $timing setup tns shift_setup hold shift_hold any_hold
check_tree_constraints

release_scan_enable
sta::with_output_to_variable slew_report {report_check_types -max_slew -max_capacitance -violators}
set limit_count [regexp -all {VIOLATED} $slew_report]
read_constraints_after_tree

sta::with_output_to_variable text {
    puts [timing_line $timing]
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
    puts "\n==== Paths through the new logic (slow)"
    report_checks -path_delay max -scene slow -through [get_cells eco_*] -group_path_count 5 -format end
    puts "\n==== Slew and load, scan_en included"
    puts $slew_report
    puts "\n==== Design"
    report_design_area
}
set channel [open $out_dir/timing.rpt w]
puts $channel $text
close $channel

puts [format "Finished: %d cells added, %d removed, %d resized, %d moved, %d router violations, %d slew or load misses, %s" \
          $added $removed $resized $moved $drc_count $limit_count [timing_line $timing]]
if {$drc_count || $limit_count || $setup < 0 || $shift_setup < 0 || $any_hold < 0} {
    error "the ECO leaves router violations, limit misses or negative slack"
}
