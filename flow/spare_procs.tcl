# ============================================================================
# spare_procs.tcl : places and distances of spare cells
# ============================================================================

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc distance {a b} {
    expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}
}

# A pin moved to another net; both nets are routed again
proc move_pin {iterm net} {
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        lappend ::touched [$old getName]
        $iterm disconnect
    }
    $iterm connect $net
    lappend ::touched [$net getName]
}

# A spare is free while its inputs are still on its cluster's tie
proc is_free {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SE SI}} {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![string match spare_*_tie_net [$net getName]]} {
                return 0
            }
        }
    }
    return 1
}

proc take_spare {master_name point {clock ""}} {
    set best "NULL"
    set best_distance 1e30
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne $master_name
            || [info exists ::used([$inst getName])] || ![is_free $inst]} {
            continue
        }
        if {$clock ne "" && [clock_port [[$inst findITerm CLK] getNet]] ne $clock} {
            continue
        }
        set d [distance $point [center $inst]]
        if {$d < $best_distance} {
            set best $inst
            set best_distance $d
        }
    }
    if {$best eq "NULL"} {
        error "no free spare $master_name $clock"
    }
    set ::used([$best getName]) 1
    return $best
}

# Endpoints under the hold margin in any scene, with their slack
proc hold_misses {margin} {
    set loads [dict create]
    foreach path [find_timing_paths -path_delay min -slack_max $margin \
                      -scenes {fast shift_fast slow shift_slow} -group_path_count 1000 -endpoint_path_count 1] {
        dict set loads [get_full_name [get_property $path endpoint]] [get_property $path slack]
    }
    return $loads
}

# The nets of a hold round are routed again and the design extracted
proc route_round {names drc_file round} {
    set block [ord::get_db_block]
    destroy_wires [lmap name [lsort -unique $names] {$block findNet $name}]
    set drc_count [route_changed_nets $drc_file]
    if {$drc_count} {
        error "$drc_count router violations after hold round $round"
    }
    set timing [extracted_timing]
    puts "Round $round: [timing_line $timing]"
    return $timing
}

proc driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return "NULL"
}

# Clock port behind a register, through buffers and clock gates alike
proc register_domain {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [driver_iterm $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set cell [$driver getInst]
        set input [$cell findITerm A]
        if {$input eq "NULL"} {
            set input [$cell findITerm CLK]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}
