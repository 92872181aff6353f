# ============================================================================
# clock_procs.tcl : clock tree walks shared by the tree and repair stages
# ============================================================================

# Register clock pins in the fan-in of a macro's data, address and enables
proc macro_drivers {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        set name [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && $name ni $::MACRO_CLOCK_PINS} {
            lappend inputs [get_pins [$inst getName]/$name]
        }
    }
    set drivers {}
    foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
        if {[get_property $pin is_register_clock] && [get_property $pin arrival_max_rise] > -1e6} {
            lappend drivers $pin
        }
    }
    return $drivers
}

# Clock port at the root of a tree net
proc clock_port {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set input "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set input [[$iterm getInst] findITerm A]
            }
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# Tree net one buffer up, or nothing above the root and clock gates
proc tree_parent {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set input [[$iterm getInst] findITerm A]
            if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                return [$input getNet]
            }
        }
    }
    return ""
}

# Mean late (SS) or early (FF) clock arrival over pins
proc mean_arrival {pins property} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property $pin $property]}]
    }
    expr {$total / [llength $pins]}
}

# Clock arrival midway between early and late, so that the derates cancel
proc arrival {pin corner} {
    sta::with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2}]
    }
    return ""
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}
