# ============================================================================
# parity_patch.tcl : changed logic copied into the closed routed design
# ============================================================================

source flow/load.tcl
source flow/parity_procs.tcl
source $::env(PATCH_FILE)

set block [ord::get_db_block]
set out_dir $::env(STAGE_DIR)
set db [ord::get_db]

write_closed_places $out_dir/closed_places.txt
set closed_count [llength [$block getInsts]]

# ----------------------------------------------------------------------------
# Nets of the patch
# ----------------------------------------------------------------------------

# Register names from synthesis carry brackets, which the database escapes.
proc database_name {name} {
    string map {[ \\[ ] \\]} $name
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "no instance $name in the closed design"
    }
    return $inst
}

set patch_nets [dict create]
set read_count 0
set touched {}

proc patch_net {reference} {
    global patch_nets read_count touched
    set block [ord::get_db_block]
    lassign $reference kind name pin
    switch $kind {
        net {
            if {![dict exists $patch_nets $name]} {
                dict set patch_nets $name [odb::dbNet_create $block $name]
                lappend touched $name
            }
            return [dict get $patch_nets $name]
        }
        old {
            set net [$block findNet $name]
        }
        port {
            # New logic reads an input behind its port buffer, as the closed
            # logic does, so that no port drives a gate directly. Hold repair
            # can put a chain of hold buffers ahead of the port buffer, and
            # the chain is followed to it.
            set net [[$block findBTerm $name] getNet]
            for {set depth 0} {$depth < 16} {incr depth} {
                set buffer ""
                foreach iterm [$net getITerms] {
                    set inst [$iterm getInst]
                    if {[[$iterm getMTerm] getName] ne "A" || ![string match BUF* [[$inst getMaster] getName]]} {
                        continue
                    }
                    if {[string match input* [$inst getName]]} {
                        set buffer $inst
                        break
                    }
                    if {[string match hold* [$inst getName]]} {
                        set buffer $inst
                    }
                }
                if {$buffer eq ""} {
                    break
                }
                set net [[$buffer findITerm Y] getNet]
                if {[string match input* [$buffer getName]]} {
                    break
                }
            }
        }
        flop - pin {
            set iterm [[find_inst $name] findITerm $pin]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "eco_read_$read_count"]
                incr read_count
                $iterm connect $net
            }
        }
    }
    if {$net eq "NULL"} {
        error "reference $reference has no net in the closed design"
    }
    lappend touched [$net getName]
    return $net
}

# ----------------------------------------------------------------------------
# Cells, registers and clock gates
# ----------------------------------------------------------------------------

set added {}
foreach cell $patch_cells {
    lassign $cell name master_name pins
    set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
    foreach {pin reference} $pins {
        [$inst findITerm $pin] connect [patch_net $reference]
    }
    lappend added $inst
}

set gate_count 0
foreach gate $patch_gates {
    lassign $gate name master_name enable output neighbours
    set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
    set neighbour [find_inst [lindex $neighbours 0]]
    [$inst findITerm ENA] connect [patch_net $enable]
    [$inst findITerm GCLK] connect [patch_net $output]
    [$inst findITerm CLK] connect [[$neighbour findITerm CLK] getNet]
    [$inst findITerm SE] connect [[$neighbour findITerm SE] getNet]
    lappend added $inst
    incr gate_count
}

# New registers take the clock and scan enable of a neighbour for now. The
# placement step moves them to the nearest neighbour's leaf and chain.
set flop_count 0
foreach flop $patch_flops {
    lassign $flop name master_name data output clock neighbours
    set inst [odb::dbInst_create $block [$db findMaster $master_name] [database_name $name]]
    [$inst findITerm D] connect [patch_net $data]
    [$inst findITerm QN] connect [patch_net $output]
    if {[lindex $clock 0] eq "gate"} {
        set clock_net [[[$block findInst [lindex $clock 1]] findITerm GCLK] getNet]
        set neighbour [find_inst [lindex $neighbours 0]]
    } else {
        set neighbour [find_inst [lindex $neighbours 0]]
        set clock_net [[$neighbour findITerm CLK] getNet]
    }
    [$inst findITerm CLK] connect $clock_net
    [$inst findITerm SE] connect [[$neighbour findITerm SE] getNet]
    lappend added $inst
    incr flop_count
}

# Changed registers whose enable moved to another clock gate
foreach move $patch_moves {
    lassign $move name clock neighbours
    set clock_pin [[find_inst $name] findITerm CLK]
    lappend touched [[$clock_pin getNet] getName]
    if {[lindex $clock 0] eq "gate"} {
        set clock_net [[[$block findInst [lindex $clock 1]] findITerm GCLK] getNet]
    } else {
        set clock_net [[[find_inst [lindex $neighbours 0]] findITerm CLK] getNet]
    }
    $clock_pin disconnect
    $clock_pin connect $clock_net
    lappend touched [$clock_net getName]
}

# ----------------------------------------------------------------------------
# Endpoints
# ----------------------------------------------------------------------------

set released {}
foreach end $patch_ends {
    lassign $end target reference
    set net [patch_net $reference]
    if {[lindex $target 0] eq "port"} {
        set bterm [$block findBTerm [lindex $target 1]]
        lappend released [$bterm getNet]
        $bterm disconnect
        $bterm connect $net
    } else {
        set iterm [[find_inst [lindex $target 1]] findITerm [lindex $target 2]]
        if {[$iterm getNet] ne "NULL"} {
            lappend released [$iterm getNet]
        }
        $iterm disconnect
        $iterm connect $net
    }
}
if {[llength $patch_gone]} {
    error "registers removed by the change are not handled: $patch_gone"
}

# ----------------------------------------------------------------------------
# Dead logic
# ----------------------------------------------------------------------------

# A net that lost its last reader takes its driver with it, back to the
# registers, macros and ports. Clock gates and registers stay.
set removed 0
proc sweep_net {net} {
    global removed
    if {[llength [$net getBTerms]]} {
        return
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[$iterm isInputSignal]} {
            return
        }
    }
    if {$driver ne ""} {
        set master [$driver getMaster]
        if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]} {
            return
        }
        foreach iterm [$driver getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
                return
            }
        }
        set inputs {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
                lappend ::touched [[$iterm getNet] getName]
            }
        }
        odb::dbInst_destroy $driver
        incr removed
        foreach input [lsort -unique $inputs] {
            sweep_net $input
        }
    }
    odb::dbNet_destroy $net
}

set released [lsort -unique $released]
foreach net $released {
    lappend touched [$net getName]
}
foreach net $released {
    sweep_net $net
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

set channel [open $out_dir/added.txt w]
foreach inst $added {
    puts $channel [$inst getName]
}
close $channel

# Nets whose pins changed, for the router
set channel [open $out_dir/touched.txt w]
foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        puts $channel $name
    }
}
close $channel

write_db $out_dir/patch.odb
puts [format "Patch: %d cells added (%d registers, %d clock gates), %d removed, %d endpoints rewired, %d registers to another clock gate, %d nets created" \
          [llength $added] $flop_count $gate_count $removed [llength $patch_ends] [llength $patch_moves] \
          [dict size $patch_nets]]
