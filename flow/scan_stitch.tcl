# ============================================================================
# scan_stitch.tcl : balanced scan chains stitched by placement
# ============================================================================

# Clock port that reaches a pin through buffers, inverters and clock gates
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    return ""
}

# Drops the cells that only fed a net that lost its last reader
proc sweep_driver {net} {
    if {[llength [$net getBTerms]]} {
        return
    }
    set readers 0
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            incr readers
        }
    }
    if {$readers || $driver eq ""} {
        return
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [$iterm getNet]
        }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    foreach input $inputs {
        sweep_driver $input
    }
}

proc by_x {a b} {
    expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
}

proc by_y {a b} {
    expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}
}

# ----------------------------------------------------------------------------
# Flops in scan order
# ----------------------------------------------------------------------------

set domains [dict create]
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set root [clock_root [$inst findITerm CLK]]
    if {$root eq ""} {
        error "scan flop [$inst getName] has no clock port"
    }
    dict lappend domains $root $inst
}

set flop_total 0
dict for {root flops} $domains {
    incr flop_total [llength $flops]
}
set chain_length [expr {int(ceil(double($flop_total) / $SCAN_CHAINS))}]

# Each domain snakes up and down stripes from west to east, clk first, so
# that a chain crosses between clock trees at most once.
set order {}
foreach root [lsort [dict keys $domains]] {
    set flops [lsort -command by_x [dict get $domains $root]]
    set stripes [expr {max(1, round(double([llength $flops]) / $chain_length))}]
    set stripe_size [expr {int(ceil(double([llength $flops]) / $stripes))}]
    for {set stripe 0} {$stripe < $stripes} {incr stripe} {
        set members [lrange $flops [expr {$stripe * $stripe_size}] [expr {($stripe + 1) * $stripe_size - 1}]]
        set members [lsort -command by_y $members]
        if {$stripe % 2} {
            set members [lreverse $members]
        }
        foreach inst $members {
            lappend order [list $inst $root]
        }
    }
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

# Chain lengths differ by one flop at most.
set lockup_master [[ord::get_db] findMaster $SCAN_LOCKUP_CELL]
set scan_gate_master [[ord::get_db] findMaster $SCAN_GATE_CELL]
set scan_enable [[$block findBTerm scan_en] getNet]
set lockup_count 0
set start 0
for {set chain 0} {$chain < $SCAN_CHAINS} {incr chain} {
    set size [expr {$flop_total / $SCAN_CHAINS + ($chain < $flop_total % $SCAN_CHAINS)}]
    set members [lrange $order $start [expr {$start + $size - 1}]]
    incr start $size

    # A chain must not end on the first stage of a synchronizer.
    if {[string match *first_stage* [[lindex $members end 0] getName]]} {
        set members [linsert [lrange $members 0 end-1] end-1 [lindex $members end]]
    }

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set previous [$scan_in getNet]
    set previous_root ""
    set previous_inst ""
    foreach member $members {
        lassign $member inst root

        # Between clock trees the chain passes a latch that is open while the
        # launching clock is low, which holds the data for half a cycle.
        if {$previous_root ne "" && $root ne $previous_root} {
            set lockup [odb::dbInst_create $block $lockup_master "scan_lockup_$lockup_count"]
            set lockup_out [odb::dbNet_create $block "scan_lockup_$lockup_count"]
            [$lockup findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
            [$lockup findITerm D] connect $previous
            [$lockup findITerm Q] connect $lockup_out
            $lockup setLocation {*}[$previous_inst getLocation]
            $lockup setPlacementStatus PLACED
            set previous $lockup_out
            incr lockup_count
        }

        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block "[$inst getName]__scan_out"]
        }
        set previous [$output getNet]
        set previous_root $root
        set previous_inst $inst
    }

    # scan_out is gated by scan_en, so it stays low outside test.
    set gate [odb::dbInst_create $block $scan_gate_master "scan_out_gate_$chain"]
    set gated [odb::dbNet_create $block "scan_out_gate_$chain"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $scan_enable
    [$gate findITerm Y] connect $gated
    $gate setLocation {*}[$previous_inst getLocation]
    $gate setPlacementStatus PLACED

    set old_net [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $gated
    sweep_driver $old_net
}

puts "Scan: $SCAN_CHAINS chains of $chain_length flops at most, $lockup_count lockup latches"
