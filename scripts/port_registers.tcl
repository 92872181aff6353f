# ============================================================================
# port_registers.tcl : registers behind each port and their port paths
# ============================================================================

# Every data port must reach a register, and its paths must meet setup at SS
# with the budgets outside the block. The farthest register behind an input or
# ahead of an output is reported for each interface. Writes
# STAGE_DIR/port_registers.txt, a line an interface.

source flow/load.tcl
source flow/modes.tcl

extract_parasitics -ext_model_file $ROUTE_RC_RULES -for_timing
read_constraints_after_tree

set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc pin_center {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc inst_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Data ports by interface: clocks and scan reach every register
set groups [dict create]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[regexp {^(scan_|clk$|pclk$)} $name] || [$bterm getSigType] ne "SIGNAL"} {
        continue
    }
    regsub {\[[0-9]+\]$} $name {} base
    regsub {_.*$} $base {_*} interface
    dict lappend groups $interface $bterm
}

set faults {}
set lines [list [format "%-10s %6s %10s %12s %12s  %s" Interface Ports Registers "Farthest um" "Slack ps" \
                     "Farthest pair"]]
dict for {interface bterms} $groups {
    set farthest 0.0
    set farthest_pair ""
    set registers 0
    set ports {}
    foreach bterm $bterms {
        set port [get_ports [$bterm getName]]
        lappend ports $port
        if {[$bterm getIoType] eq "INPUT"} {
            set pins [get_fanout -from $port -endpoints_only -flat]
        } else {
            set pins [get_fanin -to $port -startpoints_only -flat]
        }
        lassign [pin_center $bterm] pin_x pin_y
        foreach pin $pins {
            if {[get_property $pin is_port]} {
                continue
            }
            set inst [$block findInst [get_full_name [$pin instance]]]
            lassign [inst_center $inst] x y
            set distance [expr {double(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu}]
            incr registers
            if {$distance > $farthest} {
                set farthest $distance
                set farthest_pair "[$bterm getName] [$inst getName]"
            }
        }
    }
    if {$registers == 0} {
        lappend faults "$interface: no register behind its ports"
    }

    # Worst setup path through the interface's ports at SS
    set slack ""
    foreach direction {-from -to} {
        set paths [find_timing_paths -path_delay max -scene slow $direction $ports -group_path_count 1]
        foreach path $paths {
            set value [get_property $path slack]
            if {$slack eq "" || $value < $slack} {
                set slack $value
            }
        }
    }
    if {$slack eq ""} {
        set slack_text "untimed"
        lappend faults "$interface: no timed path"
    } else {
        set slack_text [format %.1f $slack]
        if {$slack < 0} {
            lappend faults "$interface: setup slack $slack_text ps"
        }
    }
    lappend lines [format "%-10s %6d %10d %12.1f %12s  %s" $interface [llength $bterms] $registers $farthest \
                       $slack_text $farthest_pair]
}

set report [open $::env(STAGE_DIR)/port_registers.txt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
foreach fault $faults {
    puts "Port registers: $fault"
}
if {[llength $faults]} {
    puts "Port registers: [llength $faults] faults"
    exit 1
}
puts "Port registers: clean, every port registered and its paths met at SS"
