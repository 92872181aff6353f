# ============================================================================
# scan_order.tcl : scan chains reordered by clock leaf after the tree
# ============================================================================

# Scan inputs behind a net, through buffers and inverters
proc scan_loads {net depth} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {([string match SDF* $master] && $pin eq "SI") || ([string match DLL* $master] && $pin eq "D")
            || ([string match scan_out_gate_* [$inst getName]] && $pin eq "A")} {
            lappend loads $iterm
        } elseif {[regexp {^(BUF|INV|HB)} $master] && $pin eq "A" && $depth < 8} {
            lappend loads {*}[scan_loads [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
        }
    }
    return $loads
}

proc scan_output {inst} {
    if {[string match DLL* [[$inst getMaster] getName]]} {
        return [$inst findITerm Q]
    }
    return [$inst findITerm QN]
}

# ----------------------------------------------------------------------------
# Chains as traced
# ----------------------------------------------------------------------------

# Each element keeps its scan input pin, and the net on it is the scan output
# of the element before.
set chains {}
for {set chain 0} {$chain < $SCAN_CHAINS} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set elements {}
    while 1 {
        set loads [scan_loads $net 0]
        if {[llength $loads] != 1} {
            error "scan chain $chain has [llength $loads] scan loads after [llength $elements] elements"
        }
        set iterm [lindex $loads 0]
        set inst [$iterm getInst]
        lappend elements [list $inst $iterm [$iterm getNet]]
        if {[string match scan_out_gate_* [$inst getName]]} {
            break
        }
        set net [[scan_output $inst] getNet]
    }
    lappend chains $elements
}

# ----------------------------------------------------------------------------
# Leaf order
# ----------------------------------------------------------------------------

# Between lockup latches a chain runs over flops of one clock. Its flops are
# grouped by the net on their clock pin, and the groups follow one another
# in the order of their mean place in the old chain, so that links stay short
# and most of them join two flops of one leaf. The last flop of each run keeps
# its place, which keeps a synchronizer's first stage off the chain's end.
set moved 0
set links_before 0
set links_after 0
foreach elements $chains {
    set runs {}
    set run {}
    foreach element $elements {
        lassign $element inst
        if {[string match SDF* [[$inst getMaster] getName]]} {
            lappend run $element
        } else {
            lappend runs $run
            set run {}
        }
    }

    foreach run $runs {
        if {[llength $run] < 3} {
            continue
        }
        set groups [dict create]
        set index 0
        foreach element [lrange $run 0 end-1] {
            set leaf [[[lindex $element 0] findITerm CLK] getNet]
            dict lappend groups $leaf [list $index $element]
            incr index
        }
        set order {}
        dict for {leaf members} $groups {
            set total 0
            foreach member $members {
                incr total [lindex $member 0]
            }
            lappend order [list [expr {double($total) / [llength $members]}] $members]
        }
        set sequence {}
        foreach group [lsort -real -index 0 $order] {
            foreach member [lindex $group 1] {
                lappend sequence [lindex $member 1]
            }
        }
        lappend sequence [lindex $run end]

        # Scan output nets by element, from the input net of its old successor
        set output_net [dict create]
        for {set position 0} {$position < [llength $run] - 1} {incr position} {
            dict set output_net [[lindex $run $position 0] getName] [lindex $run [expr {$position + 1}] 2]
        }
        set previous_net [lindex $run 0 2]
        foreach element [lrange $sequence 0 end-1] {
            lassign $element inst iterm
            $iterm disconnect
            $iterm connect $previous_net
            set previous_net [dict get $output_net [$inst getName]]
        }
        lassign [lindex $sequence end] inst iterm
        $iterm disconnect
        $iterm connect $previous_net

        for {set position 1} {$position < [llength $run]} {incr position} {
            set before [[[lindex $run [expr {$position - 1}] 0] findITerm CLK] getNet]
            set after [[[lindex $run $position 0] findITerm CLK] getNet]
            incr links_before [expr {$before ne $after}]
            set before [[[lindex $sequence [expr {$position - 1}] 0] findITerm CLK] getNet]
            set after [[[lindex $sequence $position 0] findITerm CLK] getNet]
            incr links_after [expr {$before ne $after}]
        }
        incr moved [llength $run]
    }
}
puts "Scan order: $moved flops reordered, links between leaves $links_before before, $links_after after"
