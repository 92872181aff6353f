# ============================================================================
# cts.tcl : clock trees, SRAM clock lead and timing repair
# ============================================================================

source flow/load.tcl
source flow/modes.tcl
source flow/checks.tcl
source flow/late_checks.tcl
source flow/clock_procs.tcl

set block [ord::get_db_block]
set out_dir $::env(STAGE_DIR)

# ----------------------------------------------------------------------------
# Net names
# ----------------------------------------------------------------------------

# A net that shares its name with an instance (scan_out_gate_0) reads as a
# pin of that instance in SPEF, which leaves the net without parasitics.
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        $net rename "[$net getName]_net"
    }
}

# ----------------------------------------------------------------------------
# Port buffers and high-fanout nets
# ----------------------------------------------------------------------------

release_scan_enable
buffer_ports -inputs -outputs
set_max_fanout $REPAIR_MAX_FANOUT [current_design]
estimate_parasitics -placement
repair_design -case_ports -slew_margin $REPAIR_SLEW_MARGIN

# ----------------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------------

# The tree builder balances the SRAMs with the registers. Their clock pins
# are taken off here and hung back ahead of the registers below.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin_name $MACRO_CLOCK_PINS {
        set iterm [$inst findITerm $pin_name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        lappend macro_clocks [list $inst $iterm [clock_port [$iterm getNet]]]
        $iterm disconnect
    }
}

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

set_wire_rc -clock -layer $CTS_WIRE_LAYER
estimate_parasitics -placement
clock_tree_synthesis -buf_list $CTS_BUFFERS -root_buf $CTS_ROOT_BUFFER -max_skew $CTS_MAX_SKEW

# A clock with a handful of sinks can be left on its port net, which is no
# tree for sign-off, so it gets one buffer.
foreach clock [all_clocks] {
    foreach port [get_property $clock sources] {
        set net [[$block findBTerm [get_full_name $port]] getNet]
        set loads [$net getITerms]
        set has_tree 0
        foreach iterm $loads {
            if {[[[$iterm getInst] getMaster] getName] in [concat $CTS_BUFFERS $CTS_ROOT_BUFFER]} {
                set has_tree 1
            }
        }
        if {[llength $loads] && [llength $loads] <= $CTS_SMALL_CLOCK_SINKS && !$has_tree} {
            insert_buffer -buffer_cell $CTS_SMALL_CLOCK_BUFFER -net [$net getName] \
                -buffer_name [get_full_name $clock]_root_buffer -net_name [get_full_name $clock]_root
        }
    }
}

# ----------------------------------------------------------------------------
# Shift-mode balance of the trees
# ----------------------------------------------------------------------------

# The tester drives clk and pclk in phase while the chains shift, and the
# pclk tree is about half as deep. Buffers at its root bring its mean latency
# up to that of clk, which spares the hold buffers of every crossing.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set latencies {}
foreach clock [all_clocks] {
    set pins {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set master [[$block findInst [get_full_name [$pin instance]]] getMaster]
        if {![$master isBlock] && [get_property $pin arrival_max_rise] > -1e6} {
            lappend pins $pin
        }
    }
    lappend latencies [list [get_full_name $clock] [llength $pins] $pins]
}
set latencies [lsort -integer -decreasing -index 1 $latencies]
set target [mean_arrival [lindex $latencies 0 2] arrival_max_rise]
foreach entry [lrange $latencies 1 end] {
    lassign $entry clock sink_count pins
    set root [[$block findBTerm $clock] getNet]
    for {set added 0} {$added < $CTS_BALANCE_LIMIT
                        && $target - [mean_arrival $pins arrival_max_rise] > $CTS_BALANCE_TOLERANCE} {incr added} {
        insert_buffer -buffer_cell $CTS_BALANCE_BUFFER -net [$root getName] \
            -buffer_name ${clock}_delay_buffer -net_name ${clock}_delay
        estimate_parasitics -placement
    }
    puts [format "Tree balance: %s at %.1f ps against %.1f ps at SS" $clock \
              [mean_arrival $pins arrival_max_rise] $target]
}

# ----------------------------------------------------------------------------
# SRAM clock pins on the register tree
# ----------------------------------------------------------------------------

# Each SRAM clock pin gets a buffer of its own beside it. Its input is tried
# on the tree net nearest the pin and on the nets above that one, and stays
# on the net that brings the pin closest to MACRO_CLOCK_LEAD ahead of the
# mean of the registers that drive the SRAM. A bare pin on a trunk net slowed
# the registers below that net by up to 100 ps.
set tree_cells [concat $CTS_BUFFERS $CTS_ROOT_BUFFER]
set leaf_nets {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $tree_cells} {
        continue
    }
    set net [[$inst findITerm Y] getNet]
    set leaf 1
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] in $tree_cells} {
            set leaf 0
        }
    }
    if {$leaf} {
        lappend leaf_nets [list $net [clock_port $net] {*}[$inst getLocation]]
    }
}

set buffer_master [[ord::get_db] findMaster $MACRO_CLOCK_BUFFER]
set buffer_count 0
foreach entry $macro_clocks {
    lassign $entry inst iterm port
    set drivers [macro_drivers $inst]
    if {![llength $drivers]} {
        error "macro [$inst getName] has no registers in its fan-in"
    }
    set pin_name [[$iterm getMTerm] getName]
    set clock_pin [get_pins [$inst getName]/$pin_name]
    set box [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

    set nearest ""
    set nearest_distance ""
    foreach leaf $leaf_nets {
        lassign $leaf net tree_port x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$tree_port eq $port && ($nearest eq "" || $distance < $nearest_distance)} {
            set nearest $net
            set nearest_distance $distance
        }
    }
    if {$nearest eq ""} {
        error "macro [$inst getName] has no tree net of $port"
    }

    set buffer [odb::dbInst_create $block $buffer_master "macro_clock_buffer_$buffer_count"]
    set buffer_net [odb::dbNet_create $block "macro_clock_$buffer_count"]
    incr buffer_count
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm Y] connect $buffer_net
    $iterm connect $buffer_net
    set buffer_input [$buffer findITerm A]

    set best ""
    set best_gap ""
    set candidate $nearest
    for {set level 0} {$level < $MACRO_CLOCK_LEVELS && $candidate ne ""} {incr level} {
        $buffer_input connect $candidate
        estimate_parasitics -placement
        set lead [expr {[mean_arrival $drivers arrival_max_rise] - [get_property $clock_pin arrival_max_rise]}]
        set gap [expr {abs($lead - $MACRO_CLOCK_LEAD)}]
        if {$best eq "" || $gap < $best_gap} {
            set best $candidate
            set best_gap $gap
        }
        $buffer_input disconnect
        set candidate [tree_parent $candidate]
    }
    $buffer_input connect $best
    estimate_parasitics -placement
    set lead [expr {[mean_arrival $drivers arrival_max_rise] - [get_property $clock_pin arrival_max_rise]}]
    set fast_lead [expr {[mean_arrival $drivers arrival_min_rise] - [get_property $clock_pin arrival_min_rise]}]
    puts [format "Macro clock: %s/%s on %s, %d drivers, lead %.1f ps at SS, %.1f ps at FF" \
              [$inst getName] $pin_name [$best getName] [llength $drivers] $lead $fast_lead]
}

# ----------------------------------------------------------------------------
# Scan chains in leaf order
# ----------------------------------------------------------------------------

# The chains were stitched by placement before the tree existed, and 80% of
# their links joined two leaves. A scan link has about 23 ps at FF against
# skew, so two fifths of the hold buffers served such links.
source flow/scan_order.tcl

# ----------------------------------------------------------------------------
# Timing repair against the tree
# ----------------------------------------------------------------------------

read_constraints_after_tree
estimate_parasitics -placement

repair_design -case_ports
repair_timing -setup -setup_margin $SETUP_MARGIN
repair_timing -hold -hold_margin $HOLD_MARGIN
detailed_placement
check_placement
global_connect
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Checks and results
# ----------------------------------------------------------------------------

check_supply_pins
check_macros
check_tree_constraints

write_db $out_dir/cts.odb
write_def $out_dir/cts.def

set wns [worst_slack -max -scene slow]
set tns [total_negative_slack -max -scene slow]
set hold_wns [worst_slack -min]
puts [format "Clock tree: WNS %.1f ps, TNS %.1f ps at SS, hold WNS %.1f ps in both modes" $wns $tns $hold_wns]
