# ============================================================================
# spare_place.tcl : spare clusters in free sites, tied and chained
# ============================================================================

source flow/load.tcl
source flow/modes.tcl
source flow/parity_procs.tcl
source flow/clock_procs.tcl
source flow/spare_settings.tcl
source flow/spare_procs.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set out_dir $::env(STAGE_DIR)
set dbu [$block getDefUnits]

write_closed_places $out_dir/released_places.txt
remove_fillers

proc is_register {inst} {
    string match SDF* [[$inst getMaster] getName]
}

# ----------------------------------------------------------------------------
# Registers, domains and port registers
# ----------------------------------------------------------------------------

set registers {}
foreach inst [$block getInsts] {
    if {[is_register $inst]} {
        lappend registers $inst
        set domain($inst) [register_domain $inst]
        set place($inst) [center $inst]
    }
}

# Registers at the block edge: a data input reaches their D, or their output
# reaches a data output, through buffers and inverters alone.
proc is_buffer {inst} {
    regexp {^(BUF|INV)} [[$inst getMaster] getName]
}

proc mark_loads {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_register $inst] && [[$iterm getMTerm] getName] eq "D"} {
            set ::port_register($inst) 1
        } elseif {[is_buffer $inst]} {
            mark_loads [[$inst findITerm Y] getNet]
        }
    }
}

array set port_register {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {[regexp {^(clk|pclk|scan_)} $name] || $net eq "NULL"} {
        continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
        mark_loads $net
        continue
    }
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver [driver_iterm $net]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        if {[is_register $inst]} {
            set port_register($inst) 1
            break
        }
        if {![is_buffer $inst]} {
            break
        }
        set net [[$inst findITerm A] getNet]
    }
}

# ----------------------------------------------------------------------------
# Leaf nets that may clock a spare flop
# ----------------------------------------------------------------------------

# A tap slows its leaf by a few ps, so a leaf whose registers launch or
# capture a path within the tap margin at SS is passed over.
extract_parasitics -ext_model_file $ROUTE_RC_RULES -for_timing
read_constraints_after_tree
array set near_critical {}
foreach path [find_timing_paths -path_delay max -scene slow -slack_max $SPARE_TAP_SLACK \
                  -group_path_count 100000 -endpoint_path_count 10] {
    foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
        if {![get_property $pin is_port]} {
            set inst [$block findInst [get_full_name [$pin instance]]]
            if {$inst eq "NULL"} {
                error "no instance [get_full_name [$pin instance]] in the database"
            }
            set near_critical([$inst getName]) 1
        }
    }
}
puts "Timing: [array size near_critical] registers and macros on paths within $SPARE_TAP_SLACK ps at SS"

# Ungated leaves whose every sink is an ordinary register: no macro clock
# pin, no clock gate and no port register hangs on them.
set leaf_nets [dict create]
foreach inst $registers {
    dict set leaf_nets [[$inst findITerm CLK] getNet] 1
}
set taps {}
set refused_gated 0
set refused_sinks 0
set refused_timing 0
foreach net [dict keys $leaf_nets] {
    set port [clock_port $net]
    if {$port eq ""} {
        incr refused_gated
        continue
    }
    set sinks {}
    set usable 1
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {![is_register $inst] || [info exists port_register($inst)]} {
            set usable 0
            break
        }
        lappend sinks $place($inst)
    }
    if {!$usable} {
        incr refused_sinks
        continue
    }
    set critical 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [info exists near_critical([[$iterm getInst] getName])]} {
            set critical 1
        }
    }
    if {$critical} {
        incr refused_timing
        continue
    }
    dict lappend taps $port [list $net $sinks]
}
dict for {port nets} $taps {
    puts "Taps: [llength $nets] leaf nets of $port"
}

# ----------------------------------------------------------------------------
# Cluster places
# ----------------------------------------------------------------------------

proc nearest_register {point} {
    set best ""
    set best_distance 1e30
    foreach inst $::registers {
        set d [distance $point $::place($inst)]
        if {$d < $best_distance} {
            set best $inst
            set best_distance $d
        }
    }
    list $best $best_distance
}

# Grid points at the centres of equal cells of the core. A point more than
# 5 um from every register lies over a macro or the keep-out, and moves to
# the nearest register, unless a point already stands within half a pitch
# of that place.
set core [$block getCoreArea]
set width [expr {[$core xMax] - [$core xMin]}]
set height [expr {[$core yMax] - [$core yMin]}]
set merge [expr {0.5 * min($width / $SPARE_COLUMNS, $height / $SPARE_ROWS)}]
set clusters {}
set merged 0
for {set row 0} {$row < $SPARE_ROWS} {incr row} {
    for {set column 0} {$column < $SPARE_COLUMNS} {incr column} {
        set point [list [expr {[$core xMin] + ($column + 0.5) * $width / $SPARE_COLUMNS}] \
                       [expr {[$core yMin] + ($row + 0.5) * $height / $SPARE_ROWS}]]
        lassign [nearest_register $point] inst d
        if {$d > 5.0 * $dbu} {
            set point $place($inst)
            set close 0
            foreach cluster $clusters {
                if {[distance $point [lindex $cluster 1]] < $merge} {
                    set close 1
                }
            }
            if {$close} {
                incr merged
                continue
            }
        }
        lappend clusters [list grid_${row}_$column $point]
    }
}
set grid_count [llength $clusters]

foreach {unit pattern count} $SPARE_UNITS {
    set sum_x 0.0
    set sum_y 0.0
    set found 0
    foreach inst $registers {
        if {[string match $pattern [$inst getName]]} {
            set sum_x [expr {$sum_x + [lindex $place($inst) 0]}]
            set sum_y [expr {$sum_y + [lindex $place($inst) 1]}]
            incr found
        }
    }
    if {!$found} {
        error "no register matches $pattern"
    }
    set point [list [expr {$sum_x / $found}] [expr {$sum_y / $found}]]
    lassign [nearest_register $point] inst d
    for {set k 0} {$k < $count} {incr k} {
        lappend clusters [list ${unit}_$k $place($inst)]
    }
    puts [format "Unit: %s, %d registers, centroid (%.1f %.1f) um" $unit $found \
              [expr {[lindex $point 0] / $dbu}] [expr {[lindex $point 1] / $dbu}]]
}

# Reach: each register's distance to the nearest cluster point. A point is
# added at the farthest register until every register is within reach.
set reach [expr {$SPARE_REACH_UM * $dbu}]
foreach inst $registers {
    set gap($inst) 1e30
}
set pending $clusters
set added_points 0
while {1} {
    foreach cluster $pending {
        set point [lindex $cluster 1]
        foreach inst $registers {
            set d [distance $point $place($inst)]
            if {$d < $gap($inst)} {
                set gap($inst) $d
            }
        }
    }
    set farthest ""
    set farthest_gap 0.0
    foreach inst $registers {
        if {$gap($inst) > $farthest_gap} {
            set farthest $inst
            set farthest_gap $gap($inst)
        }
    }
    if {$farthest_gap <= $reach} {
        break
    }
    set pending [list [list reach_$added_points $place($farthest)]]
    lappend clusters {*}$pending
    incr added_points
}
puts [format "Grid: %d x %d points, %d kept on the grid, %d merged, %d beside units, %d added for reach" \
          $SPARE_COLUMNS $SPARE_ROWS $grid_count $merged [expr {[llength $clusters] - $grid_count - $added_points}] $added_points]

# ----------------------------------------------------------------------------
# Cells of each cluster
# ----------------------------------------------------------------------------

# A cluster starts as one row of cells centred on its point; the legalizer
# takes each to the nearest free sites.
set tie_master [$db findMaster $SPARE_TIE_CELL]
set spares {}
set spare_flops {}
set index 0
foreach cluster $clusters {
    lassign $cluster label point
    set cells [list [list tie $tie_master]]
    foreach {master_name count} $SPARE_MIX {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "no master $master_name"
        }
        regsub {_ASAP7.*$} $master_name {} kind
        for {set k 0} {$k < $count} {incr k} {
            lappend cells [list [string tolower $kind]_$k $master]
        }
    }
    set total 0
    foreach cell $cells {
        incr total [[lindex $cell 1] getWidth]
    }
    set x [expr {round([lindex $point 0] - $total / 2.0)}]
    set y [expr {round([lindex $point 1])}]
    set members {}
    foreach cell $cells {
        lassign $cell kind master
        set inst [odb::dbInst_create $block $master spare_${index}_$kind]
        $inst setLocation [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $x))}] \
            [expr {max([$core yMin], min([$core yMax] - [$master getHeight], $y))}]
        $inst setPlacementStatus PLACED
        incr x [$master getWidth]
        lappend members $inst
    }
    lappend spares [list $index $label $members]
    incr index
}

set locked {}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

set moved [count_moved_cells $out_dir/released_places.txt]
if {$moved} {
    error "$moved released cells moved"
}

# ----------------------------------------------------------------------------
# Ties, clock taps, scan enables and chains
# ----------------------------------------------------------------------------

proc nearest_tap {point port} {
    set best ""
    set best_distance 1e30
    foreach entry [dict get $::taps $port] {
        lassign $entry net sinks
        foreach sink $sinks {
            set d [distance $point $sink]
            if {$d < $best_distance} {
                set best $net
                set best_distance $d
            }
        }
    }
    list $best $best_distance
}

# Nearest register of the domain that sits on a chain
proc chain_neighbour {point port} {
    set best ""
    set best_distance 1e30
    foreach inst $::registers {
        if {$::domain($inst) ne $port || [[$inst findITerm SI] getNet] eq "NULL"} {
            continue
        }
        set d [distance $point $::place($inst)]
        if {$d < $best_distance} {
            set best $inst
            set best_distance $d
        }
    }
    return $best
}

set touched {}
set flop_lines {}
set cluster_lines {}
foreach entry $spares {
    lassign $entry index label members
    set tie [lindex $members 0]
    set tie_net [odb::dbNet_create $block spare_${index}_tie_net]
    [$tie findITerm L] connect $tie_net
    lappend touched [$tie_net getName]

    # Domain by the nearest registers
    set point [center $tie]
    set ranked {}
    foreach inst $registers {
        lappend ranked [list [distance $point $place($inst)] $domain($inst)]
    }
    set votes [dict create]
    foreach pair [lrange [lsort -real -index 0 $ranked] 0 [expr {$SPARE_DOMAIN_REGISTERS - 1}]] {
        dict incr votes [lindex $pair 1]
    }
    set cluster_domain ""
    set best_votes 0
    dict for {port count} $votes {
        if {$count > $best_votes && [dict exists $taps $port]} {
            set cluster_domain $port
            set best_votes $count
        }
    }

    foreach inst [lrange $members 1 end] {
        set master [$inst getMaster]
        if {[string match SDF* [$master getName]]} {
            set flop_point [center $inst]
            lassign [nearest_tap $flop_point $cluster_domain] clock_net tap_distance
            [$inst findITerm CLK] connect $clock_net
            lappend touched [$clock_net getName]
            [$inst findITerm D] connect $tie_net

            # Joined just ahead of the neighbour, which keeps the chain's
            # clock crossings, lockup latch and last flop
            set neighbour [chain_neighbour $flop_point $cluster_domain]
            if {$neighbour eq ""} {
                error "no chained register of $cluster_domain near [$inst getName]"
            }
            [$inst findITerm SE] connect [[$neighbour findITerm SE] getNet]
            lappend touched [[[$neighbour findITerm SE] getNet] getName]
            set scan_in [$neighbour findITerm SI]
            [$inst findITerm SI] connect [$scan_in getNet]
            lappend touched [[$scan_in getNet] getName]
            set link [odb::dbNet_create $block [$inst getName]_scan]
            [$inst findITerm QN] connect $link
            move_pin $scan_in $link
            lappend spare_flops $inst
            lappend flop_lines [format "%s %s %s %.1f %s" [$inst getName] $cluster_domain [$clock_net getName] \
                                    [expr {$tap_distance / $dbu}] [$neighbour getName]]
            continue
        }
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
                [$inst findITerm [$mterm getName]] connect $tie_net
            }
        }
    }
    lassign $point x y
    lappend cluster_lines [format "%d %s %s %.2f %.2f %d" $index $label $cluster_domain \
                               [expr {$x / $dbu}] [expr {$y / $dbu}] [llength $members]]
}

# ----------------------------------------------------------------------------
# Reach of the placed clusters
# ----------------------------------------------------------------------------

set flop_places [lmap inst $spare_flops {center $inst}]
set largest 0.0
set total 0.0
foreach inst $registers {
    set best 1e30
    foreach spare $flop_places {
        set best [expr {min($best, [distance $place($inst) $spare])}]
    }
    set largest [expr {max($largest, $best)}]
    set total [expr {$total + $best}]
}

set spare_count 0
foreach entry $spares {
    incr spare_count [expr {[llength [lindex $entry 2]] - 1}]
}

foreach {path lines} [list $out_dir/clusters.txt $cluster_lines $out_dir/spare_flops.txt $flop_lines] {
    set channel [open $path w]
    puts $channel [join $lines \n]
    close $channel
}
set channel [open $out_dir/touched.txt w]
puts $channel [join [lsort -unique $touched] \n]
close $channel

write_db $out_dir/place.odb
puts [format "Placed: %d clusters, %d spare cells and %d tie cells, %d spare flops, register to nearest spare flop %.1f um mean and %.1f um largest, %d leaf nets refused as gated, %d for their sinks and %d for timing, %d released cells moved" \
          [llength $spares] $spare_count [llength $spares] [llength $spare_flops] \
          [expr {$total / [llength $registers] / $dbu}] [expr {$largest / $dbu}] $refused_gated $refused_sinks \
          $refused_timing $moved]
