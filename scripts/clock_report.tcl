# ============================================================================
# clock_report.tcl : skew, insertion delay and SRAM clock lead
# ============================================================================

source flow/config.tcl
set_thread_count $::env(NUM_CORES)

read_lef $TECH_LEF
foreach lef [concat $SC_LEF $ADDITIONAL_LEFS] {
    read_lef $lef
}

# Typical joins the corners of the flow, for the insertion delay at TT.
set corners {slow typical fast}
define_corners {*}$corners
foreach corner $corners kit_corner {SS TT FF} {
    foreach lib [concat [corner_libs $kit_corner] $ADDITIONAL_LIBS] {
        read_liberty -corner $corner $lib
    }
}

read_db $::env(INPUT_DB)
read_sdc $::env(SDC_FILE)
source $SETRC_FILE
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    extract_parasitics -ext_model_file $ROUTE_RC_RULES -for_timing
} else {
    set_wire_rc -clock -layer $CTS_WIRE_LAYER
    estimate_parasitics -placement
}

source flow/clock_procs.tcl

set faults {}
set lines {}

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

# A clock whose port net reaches a register, macro or gate directly has no tree.
foreach clock [all_clocks] {
    set name [get_full_name $clock]
    set bare 0
    foreach iterm [[[$block findBTerm $name] getNet] getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || [regexp {^(DFF|SDF|ICG|DLL|DHL)} [$master getName]]} {
            incr bare
        }
    }
    if {$bare} {
        lappend faults "clock $name reaches $bare sinks from its port"
    }
}

# Register sinks of each clock: no macros, no clock gates
set sinks [dict create]
foreach clock [all_clocks] {
    set pins {}
    foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
        set master [[$block findInst [get_full_name [$pin instance]]] getMaster]
        if {[$master isBlock] || [string match ICG* [$master getName]]} {
            continue
        }
        lappend pins $pin
    }
    dict set sinks [get_full_name $clock] $pins
}

# Latency and skew of each clock at each corner
set means [dict create]
lappend lines [format "%-6s %-8s %6s %9s %9s %9s %9s" Clock Corner Sinks "Min ps" "Mean ps" "Max ps" "Skew ps"]
dict for {clock pins} $sinks {
    foreach corner $corners {
        set times {}
        foreach pin $pins {
            set time [arrival $pin $corner]
            if {$time ne ""} {
                lappend times $time
            }
        }
        set low [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        dict set means $clock $corner [mean $times]
        lappend lines [format "%-6s %-8s %6d %9.1f %9.1f %9.1f %9.1f" $clock $corner [llength $times] \
                           $low [mean $times] $high [expr {$high - $low}]]
        if {$corner eq "slow" && $high - $low > $CLOCK_SKEW_LIMIT} {
            lappend faults [format "clock %s spreads %.1f ps at SS, over %.1f" $clock [expr {$high - $low}] \
                                $CLOCK_SKEW_LIMIT]
        }
    }
}

# ----------------------------------------------------------------------------
# Registers on port paths
# ----------------------------------------------------------------------------

# Data ports alone: clocks, scan ports and scan_en reach every register.
set data_inputs {}
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {![regexp {^scan_} $name] && [llength [get_clocks -quiet $name]] == 0} {
        lappend data_inputs $port
    }
}
set port_registers {}
foreach pin [get_fanout -from $data_inputs -endpoints_only -flat] {
    lappend port_registers [$pin instance]
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    lappend port_registers [$pin instance]
}
lappend lines "" [format "%-6s %-8s %9s %12s %9s" Clock Corner Registers "Farthest ps" "Limit ps"]
dict for {clock pins} $sinks {
    set limit [expr {max($PORT_SKEW_SHARE * [get_property [get_clocks $clock] period], $PORT_SKEW_FLOOR)}]
    foreach corner $corners {
        set farthest 0.0
        set count 0
        foreach pin $pins {
            if {[$pin instance] ni $port_registers} {
                continue
            }
            set time [arrival $pin $corner]
            if {$time eq ""} {
                continue
            }
            incr count
            set farthest [expr {max($farthest, abs($time - [dict get $means $clock $corner]))}]
        }
        lappend lines [format "%-6s %-8s %9d %12.1f %9.1f" $clock $corner $count $farthest $limit]
        if {$farthest > $limit} {
            lappend faults [format "a port register of %s lies %.1f ps from the mean at %s" $clock $farthest $corner]
        }
    }
}

# ----------------------------------------------------------------------------
# SRAM clock lead
# ----------------------------------------------------------------------------

lappend lines "" [format "%-56s %8s %8s %8s" "SRAM clock pin" "SS ps" "TT ps" "FF ps"]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set inputs {}
    set clock_pins {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        if {[[$iterm getMTerm] getName] in $MACRO_CLOCK_PINS} {
            lappend clock_pins $pin
        } else {
            lappend inputs $pin
        }
    }
    set drivers {}
    foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
        if {[get_property $pin is_register_clock]} {
            lappend drivers $pin
        }
    }
    foreach clock_pin $clock_pins {
        set leads {}
        foreach corner $corners {
            set times {}
            foreach pin $drivers {
                set time [arrival $pin $corner]
                if {$time ne ""} {
                    lappend times $time
                }
            }
            set own [arrival $clock_pin $corner]
            if {$own eq "" || ![llength $times]} {
                lappend faults "[get_full_name $clock_pin] is not clocked"
                set leads {0 0 0}
                break
            }
            lappend leads [expr {[mean $times] - $own}]
        }
        lassign $leads slow_lead typical_lead fast_lead
        lappend lines [format "%-56s %8.1f %8.1f %8.1f" [get_full_name $clock_pin] {*}$leads]
        if {$slow_lead < $MACRO_CLOCK_LEAD / 4 || $slow_lead > 2 * $MACRO_CLOCK_LEAD || $fast_lead <= 0} {
            lappend faults [format "%s leads its registers by %.1f ps at SS and %.1f ps at FF" \
                                [get_full_name $clock_pin] $slow_lead $fast_lead]
        }
    }
}

# ----------------------------------------------------------------------------
# Hold buffers and report
# ----------------------------------------------------------------------------

set hold_buffers 0
foreach inst [$block getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        incr hold_buffers
    }
}
lappend lines "" "Hold buffers: $hold_buffers"

set report [open $::env(STAGE_DIR)/clock_report.txt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]

foreach fault $faults {
    puts "Error: $fault"
}
if {[llength $faults]} {
    puts "Clock report: [llength $faults] faults"
    exit 1
}
puts "Clock report: clean"
