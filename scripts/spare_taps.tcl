# ============================================================================
# spare_taps.tcl : clock arrival of spare flops and their leaves
# ============================================================================

# For each leaf net that clocks a spare flop: the mean SS arrival of its
# other registers, and each spare flop's own arrival with the mean of the
# registers of its clock within the reach around it. Run on the spare revision and on the
# released ECO layout, the leaves' arrivals show what the taps cost. Writes
# STAGE_DIR/taps_NAME.txt.

source flow/load.tcl
source flow/modes.tcl
source flow/clock_procs.tcl
source flow/spare_settings.tcl
source flow/spare_procs.tcl

extract_parasitics -ext_model_file $ROUTE_RC_RULES -for_timing
read_constraints_after_tree

set block [ord::get_db_block]
set dbu [$block getDefUnits]

set registers {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        set domain($inst) [register_domain $inst]
        if {![string match spare_* [$inst getName]]} {
            lappend registers $inst
        }
    }
}

proc clock_pin {inst} {
    get_pins "[$inst getName]/CLK"
}

set lines {}
set leaves {}
set channel [open $::env(SPARE_FLOPS)]
while {[gets $channel line] >= 0} {
    lassign $line name clock leaf
    lappend leaves $leaf
    set flop [$block findInst $name]
    if {$flop eq "NULL"} {
        continue
    }
    set point [center $flop]
    set region {}
    foreach inst $registers {
        if {$domain($inst) eq $domain($flop) && [distance $point [center $inst]] <= $SPARE_REACH_UM * $dbu} {
            lappend region [clock_pin $inst]
        }
    }
    lappend lines [format "flop %-20s %-22s %7.1f %7.1f %4d" $name $leaf \
                       [get_property [clock_pin $flop] arrival_max_rise] \
                       [mean_arrival $region arrival_max_rise] [llength $region]]
}
close $channel

foreach leaf [lsort -unique $leaves] {
    set pins {}
    foreach iterm [[$block findNet $leaf] getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && ![string match spare_* [$inst getName]]} {
            lappend pins [clock_pin $inst]
        }
    }
    lappend lines [format "leaf %-22s %7.1f %4d" $leaf [mean_arrival $pins arrival_max_rise] [llength $pins]]
}

set path $::env(STAGE_DIR)/taps_$::env(TAPS_NAME).txt
set channel [open $path w]
puts $channel [join $lines \n]
close $channel
puts "Taps: [llength $lines] lines in $path"
