# ============================================================================
# timing_classes.tcl : failing setup endpoints of a routed database by class
# ============================================================================

# Times INPUT_DB at SS with extracted wires under SDC_FILE, and sorts every
# endpoint with negative setup slack in the func mode into a class: the unit
# of its start and of its end, and the kind of the path. Writes the classes
# to STAGE_DIR/classes.txt and the worst path of each to paths.txt.

source flow/load.tcl
source flow/modes.tcl

# A routed database is extracted; a placed one (ESTIMATE=placement) is timed
# on estimated wires with ideal clocks.
if {[info exists ::env(ESTIMATE)] && $::env(ESTIMATE) eq "placement"} {
    estimate_parasitics -placement
} else {
    extract_parasitics -ext_model_file $ROUTE_RC_RULES -for_timing
    read_constraints_after_tree
}

set out_dir $::env(STAGE_DIR)
set slack_limit [expr {[info exists ::env(SLACK_LIMIT)] ? $::env(SLACK_LIMIT) : 0.0}]

# unit_of: the unit of a pin or port, with bank and lane numbers folded
proc unit_of {pin_name is_port} {
    if {$is_port} {
        regsub {\[[0-9]+\]$} $pin_name {} name
        regsub {_.*$} $name {_*} prefix
        return "port $prefix"
    }
    set instance [lindex [split $pin_name /] 0]
    set parts [split $instance .]
    set unit [join [lrange $parts 0 end-1] .]
    if {$unit eq ""} {
        set unit top
    }
    regsub -all {_[0-9]+(\.|$)} $unit {_*\1} unit
    regsub -all {\[[0-9]+\]} $unit {[*]} unit
    return $unit
}

# gated_unit: the unit of the registers behind a clock gate, read at the
# gate's output net
# gate's output, through the buffers of the clock tree
proc gated_unit {gate_name} {
    set inst [[ord::get_db_block] findInst $gate_name]
    set nets [list [[$inst findITerm GCLK] getNet]]
    set units {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            set sink [$iterm getInst]
            if {[$iterm isOutputSignal] || [$sink getId] == [$inst getId]} {
                continue
            }
            if {[regexp {^(BUF|INV|CKINV)} [[$sink getMaster] getName]]} {
                foreach out [$sink getITerms] {
                    if {[$out isOutputSignal]} {
                        lappend nets [$out getNet]
                    }
                }
                continue
            }
            set units [lsort -unique [concat $units [list [unit_of [$sink getName]/CLK 0]]]]
        }
    }
    return "[join $units ,] (gate)"
}

# kind_of: what a path starts and ends on
proc kind_of {start_pin end_pin start_port end_port} {
    set start_instance [lindex [split $start_pin /] 0]
    set end_instance [lindex [split $end_pin /] 0]
    if {$start_port || $end_port} {
        return port
    }
    set start_macro [string match fake* [get_property [get_cells $start_instance] ref_name]]
    set end_cell [get_property [get_cells $end_instance] ref_name]
    set end_macro [string match fake* $end_cell]
    set kind [expr {$start_macro ? "sram" : "reg"}]
    if {[string match ICG* $end_cell]} {
        append kind ">gate"
    } else {
        append kind [expr {$end_macro ? ">sram" : ">reg"}]
    }
    return $kind
}

# Endpoints named in FIRST_CLASSES (label and pin pattern, in pairs) form
# classes of their own, listed first
set first_classes [expr {[info exists ::env(FIRST_CLASSES)] ? $::env(FIRST_CLASSES) : {}}]

set paths [find_timing_paths -path_delay max -scene slow -group_path_count 100000 \
               -endpoint_path_count 1 -slack_max $slack_limit]
set classes [dict create]
set worst_paths [dict create]
set endpoints [open $out_dir/endpoints.txt w]
foreach path $paths {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set start_name [get_full_name $start]
    set end_name [get_full_name $end]
    set start_port [expr {[get_property $start is_port]}]
    set end_port [expr {[get_property $end is_port]}]
    set slack [get_property $path slack]
    set kind [kind_of $start_name $end_name $start_port $end_port]
    set end_unit [unit_of $end_name $end_port]
    if {!$end_port && [string match ICG* [get_property [get_cells [lindex [split $end_name /] 0]] ref_name]]} {
        set end_unit [gated_unit [lindex [split $end_name /] 0]]
    }
    set key [list $kind [unit_of $start_name $start_port] $end_unit]
    foreach {label pattern} $first_classes {
        if {[string match $pattern $end_name]} {
            set key [list $label {*}[lrange $key 1 end]]
            break
        }
    }
    puts $endpoints [format "%9.1f  %-12s %s  ->  %s" $slack $kind $start_name $end_name]
    if {![dict exists $classes $key]} {
        dict set classes $key [list 0 $slack]
        dict set worst_paths $key [list $start_name $end_name $slack]
    }
    lassign [dict get $classes $key] count worst
    if {$slack < $worst} {
        set worst $slack
        dict set worst_paths $key [list $start_name $end_name $slack]
    }
    dict set classes $key [list [incr count] $worst]
}

close $endpoints

# in_loop: the end of a path reaches its start again in one cycle
proc in_loop {from to} {
    set start [get_cells [lindex [split $from /] 0]]
    set end [get_cells [lindex [split $to /] 0]]
    if {[get_full_name $start] eq [get_full_name $end]} {
        return 1
    }
    expr {[llength [find_timing_paths -path_delay max -scene slow -from $end -to $start]] > 0}
}

# Classes from the worst down, each marked where its worst path lies in a
# one-cycle loop
set rows {}
dict for {class value} $classes {
    set key $class
    lassign [dict get $worst_paths $class] from to
    if {![string match port* [lindex $class 0]] && [in_loop $from $to]} {
        lset key 0 "[lindex $class 0] loop"
        dict set worst_paths $key [dict get $worst_paths $class]
    }
    lappend rows [concat $key $value]
}
set rows [lsort -real -index 4 $rows]
set labels [dict keys [dict create {*}$first_classes]]
set rows [lsort -command [list apply {{labels a b} {
    set rank_a [lsearch -exact $labels [lindex $a 0]]
    set rank_b [lsearch -exact $labels [lindex $b 0]]
    expr {($rank_a < 0 ? 99 : $rank_a) - ($rank_b < 0 ? 99 : $rank_b)}
}} $labels] $rows]

set table [open $out_dir/classes.txt w]
set listing [open $out_dir/paths.txt w]
puts $table [format "%-12s %-40s %-40s %6s %9s" kind start end count "worst ps"]
foreach row $rows {
    lassign $row kind start_unit end_unit count worst
    set line [format "%-12s %-40s %-40s %6d %9.1f" $kind $start_unit $end_unit $count $worst]
    puts $table $line
    puts "Class: $line"
    lassign [dict get $worst_paths [lrange $row 0 2]] from to
    puts $listing [format "%9.1f  %s  ->  %s" $worst $from $to]
}
close $table
close $listing

set worst_slack [expr {[llength $rows] ? [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 4}]] : 0.0}]
puts [format "Classes: %d endpoints below %.1f ps in %d classes, worst %.1f ps" \
          [llength $paths] $slack_limit [llength $rows] $worst_slack]
