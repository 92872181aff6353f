# ============================================================================
# parity_place.tcl : new cells placed beside their pins, chains joined
# ============================================================================

source flow/load.tcl
source flow/modes.tcl
source flow/parity_procs.tcl
source $::env(PATCH_FILE)

set block [ord::get_db_block]
set out_dir $::env(STAGE_DIR)
set dbu [$block getDefUnits]

set added {}
set channel [open $::env(ADDED_FILE)]
while {[gets $channel name] >= 0} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "added cell $name is missing"
    }
    lappend added $inst
    set is_added($name) 1
}
close $channel

remove_fillers

# ----------------------------------------------------------------------------
# Starting places
# ----------------------------------------------------------------------------

# Each new cell starts at the mean of the pins it connects to, and new cells
# pull on each other until the places settle. A net with many pins of the
# closed design pulls from its driver alone. Clock and scan pins do not pull.
set core [$block getCoreArea]
set centre [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
foreach inst $added {
    set anchors($inst) {}
    set partners($inst) {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] in {CLK SE SI}} {
            continue
        }
        set points {}
        set driver {}
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {[info exists is_added([$other_inst getName])]} {
                if {$other_inst ne $inst} {
                    lappend partners($inst) $other_inst
                }
                continue
            }
            lassign [$other getAvgXY] found x y
            if {!$found} {
                set box [$other_inst getBBox]
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
            }
            lappend points [list $x $y]
            if {[$other isOutputSignal]} {
                set driver [list [list $x $y]]
            }
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
        if {[llength $points] > 12 && [llength $driver]} {
            set points $driver
        }
        lappend anchors($inst) {*}$points
    }
}

proc mean_point {points} {
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]
}

foreach inst $added {
    set place($inst) [expr {[llength $anchors($inst)] ? [mean_point $anchors($inst)] : $centre}]
}
for {set round 0} {$round < 40} {incr round} {
    foreach inst $added {
        set points $anchors($inst)
        foreach partner $partners($inst) {
            lappend points $place($partner)
        }
        if {[llength $points]} {
            set place($inst) [mean_point $points]
        }
    }
}

foreach inst $added {
    lassign $place($inst) x y
    set master [$inst getMaster]
    set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], round($x - [$master getWidth] / 2)))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], round($y - [$master getHeight] / 2)))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set start([$inst getName]) [list $x $y]
}

# ----------------------------------------------------------------------------
# Legal sites
# ----------------------------------------------------------------------------

# Every cell of the closed design is locked, so that only new cells move.
set locked {}
foreach inst [$block getInsts] {
    if {![info exists is_added([$inst getName])] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

set largest 0.0
set total 0.0
foreach inst $added {
    lassign $start([$inst getName]) x y
    lassign [$inst getLocation] new_x new_y
    set distance [expr {(abs($new_x - $x) + abs($new_y - $y)) / double($dbu)}]
    set largest [expr {max($largest, $distance)}]
    set total [expr {$total + $distance}]
}

set moved [count_moved_cells $::env(CLOSED_PLACES)]
if {$moved} {
    error "$moved cells of the closed design moved"
}

# ----------------------------------------------------------------------------
# Clock leaves, scan enables and chains
# ----------------------------------------------------------------------------

proc distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}

proc nearest {inst names} {
    set best ""
    foreach name $names {
        set other [[ord::get_db_block] findInst $name]
        if {$other eq "NULL"} {
            continue
        }
        if {$best eq "" || [distance $inst $other] < [distance $inst $best]} {
            set best $other
        }
    }
    if {$best eq ""} {
        error "no neighbour of [$inst getName] is in the design"
    }
    return $best
}

# A register that joins a leaf must not take the clock of a new gate, whose
# enable belongs to other registers.
proc leaf_clock {inst neighbour} {
    set net [[$neighbour findITerm CLK] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match eco_gate_* [[$iterm getInst] getName]]} {
            error "[$inst getName] would join the leaf of [$neighbour getName], which [[$iterm getInst] getName] gates"
        }
    }
    return $net
}

proc move_pin {iterm net} {
    lappend ::touched [[$iterm getNet] getName] [$net getName]
    $iterm disconnect
    $iterm connect $net
}

set touched {}
foreach gate $patch_gates {
    lassign $gate name master_name enable output neighbours
    set inst [$block findInst $name]
    set neighbour [nearest $inst $neighbours]
    move_pin [$inst findITerm CLK] [[$neighbour findITerm CLK] getNet]
    move_pin [$inst findITerm SE] [[$neighbour findITerm SE] getNet]
}

foreach move $patch_moves {
    lassign $move name clock neighbours
    if {[lindex $clock 0] ne "gate"} {
        set inst [$block findInst $name]
        move_pin [$inst findITerm CLK] [leaf_clock $inst [nearest $inst $neighbours]]
    }
}

# A new register goes into its chain just ahead of its nearest neighbour,
# which shares its clock, so the chain keeps its clock crossings, its
# lockup latches and its last flop.
set joined 0
foreach flop $patch_flops {
    lassign $flop name master_name data output clock neighbours
    set inst [$block findInst $name]
    set neighbour [nearest $inst $neighbours]
    if {[lindex $clock 0] ne "gate"} {
        move_pin [$inst findITerm CLK] [leaf_clock $inst $neighbour]
    }
    move_pin [$inst findITerm SE] [[$neighbour findITerm SE] getNet]

    set scan_in [$neighbour findITerm SI]
    set chain_net [$scan_in getNet]
    if {$chain_net eq "NULL"} {
        error "[$neighbour getName] is on no scan chain"
    }
    [$inst findITerm SI] connect $chain_net
    move_pin $scan_in [[$inst findITerm QN] getNet]
    incr joined
}

# ----------------------------------------------------------------------------
# Slew and load of the new nets
# ----------------------------------------------------------------------------

# Synthesis left the buffers of the new logic to layout. Cells of the closed
# design are untouchable here, so repair sizes and buffers new cells and
# splits off new loads of closed nets, and the legalizer moves only what
# repair added or resized.
set_max_fanout $REPAIR_MAX_FANOUT [current_design]
set_wire_rc -clock -layer $CTS_WIRE_LAYER
estimate_parasitics -placement
read_constraints_after_tree

set closed_insts {}
set added_names {}
foreach inst [$block getInsts] {
    if {![info exists is_added([$inst getName])]} {
        $inst setDoNotTouch 1
        lappend closed_insts $inst
    } else {
        lappend added_names [$inst getName]
    }
}
set_dont_touch [get_cells *]
unset_dont_touch [get_cells $added_names]
set masters_before {}
foreach inst $added {
    lappend masters_before [[$inst getMaster] getName]
}
repair_design -slew_margin $REPAIR_SLEW_MARGIN

set locked {}
foreach inst $closed_insts {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
foreach inst $closed_insts {
    $inst setDoNotTouch 0
}
unset_dont_touch [get_cells *]
check_placement

# Cells of the repair take the ECO prefix, and every net on a new or
# resized cell is routed again.
set closed_names [dict create]
foreach inst $closed_insts {
    dict set closed_names [$inst getName] 1
}
set repair_count 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $closed_names $name] || [info exists is_added($name)]} {
        continue
    }
    $inst rename "eco_repair_$repair_count"
    incr repair_count
    lappend added $inst
}
foreach inst $added master_name $masters_before {
    if {$master_name ne "" && [[$inst getMaster] getName] ne $master_name} {
        incr resized
    }
}
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            lappend touched [$net getName]
        }
    }
}
set moved [count_moved_cells $::env(CLOSED_PLACES)]
if {$moved} {
    error "$moved cells of the closed design moved"
}

set channel [open $out_dir/added.txt w]
foreach inst $added {
    puts $channel [$inst getName]
}
close $channel

set channel [open $out_dir/touched.txt w]
foreach name [lsort -unique $touched] {
    puts $channel $name
}
close $channel

write_db $out_dir/place.odb
puts [format "Placed: %d new cells, %.1f um mean and %.1f um largest move from the start, %d registers joined to chains, %d repair cells added, %d new cells resized, %d cells of the closed design moved" \
          [llength $added] [expr {$total / max(1, [llength $added])}] $largest $joined $repair_count $resized $moved]
