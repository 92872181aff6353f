# ============================================================================
# hold_classes.tcl : hold buffers and their endpoints by class
# ============================================================================

source flow/config.tcl
set_thread_count $::env(NUM_CORES)

foreach name {INPUT_DB PARASITICS_DIR SDC_FILE SHIFT_SDC_FILE HOLD_LOGS HOLD_LOG_PATTERNS STAGE_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
}
set spef_files [list $::env(PARASITICS_DIR)/SS.spef $::env(PARASITICS_DIR)/FF.spef]
foreach file [concat $::env(INPUT_DB) $spef_files $::env(HOLD_LOGS)] {
    if {![file readable $file]} {
        error "cannot read $file"
    }
}
set out_dir $::env(STAGE_DIR)
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Design at SS and FF with extracted parasitics, both modes
# ----------------------------------------------------------------------------

read_lef $TECH_LEF
foreach lef [concat $SC_LEF $ADDITIONAL_LEFS] {
    read_lef $lef
}

# Scenes take their libraries by file. Corners of their own would add scenes
# without parasitics, which clock arrivals at pins would then include.
set corner_libs(slow) [concat $LIB_SLOW $ADDITIONAL_LIBS]
set corner_libs(fast) [concat $LIB_FAST $ADDITIONAL_LIBS]
foreach lib [concat $LIB_FAST $LIB_SLOW $ADDITIONAL_LIBS] {
    read_liberty $lib
}
read_db $::env(INPUT_DB)
foreach corner {slow fast} file $spef_files {
    read_spef -name extracted_$corner $file
}

set ::clock_tree_built 1
set scenes {}
foreach mode {func shift} file [list $::env(SDC_FILE) $::env(SHIFT_SDC_FILE)] {
    set_mode $mode
    foreach corner {fast slow} {
        define_scene ${mode}_$corner -mode $mode -liberty $corner_libs($corner) -spef extracted_$corner
        lappend scenes ${mode}_$corner
    }
    read_sdc -mode $mode $file
    set_propagated_clock [all_clocks]
}
set_mode func

set block [ord::get_db_block]

# A file of another design, or one that misses nets, would leave wires out
# of every slack below. Nets without loads (spare SRAM outputs, tie cells,
# unread ports) need no parasitics.
set loaded 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr loaded
    }
}
foreach file $spef_files {
    set design [lindex [exec grep -m1 {^\*DESIGN } $file] 1]
    set count [exec grep -c {^\*D_NET } $file]
    if {[string trim $design \"] ne [$block getName] || $count < $loaded} {
        error "$file describes $count nets of $design, and [$block getName] has $loaded loaded nets"
    }
}

# ----------------------------------------------------------------------------
# Hold buffers
# ----------------------------------------------------------------------------

# Hold repair names its buffers holdN, the routed-design stage eco_holdN.
set buffers {}
foreach inst [$block getInsts] {
    if {[regexp {^(eco_)?hold[0-9]+$} [$inst getName]]} {
        set master [[$inst getMaster] getName]
        if {![string match BUF* $master]} {
            error "[$inst getName] is a $master, not a buffer"
        }
        lappend buffers [$inst getName]
    }
}
if {![llength $buffers]} {
    error "no hold buffers in $::env(INPUT_DB)"
}

set logged 0
foreach log $::env(HOLD_LOGS) {
    set channel [open $log]
    set text [read $channel]
    close $channel
    foreach pattern $::env(HOLD_LOG_PATTERNS) {
        foreach {line count} [regexp -all -inline -line $pattern $text] {
            incr logged $count
        }
    }
}
# Setup repair of a later stage can take out a few hold buffers, but a
# database can hold no more of them than the logs count.
if {[llength $buffers] > $logged} {
    error "[llength $buffers] hold buffers in the database, $logged in the logs"
}

set buffer_pins {}
set is_buffer [dict create]
foreach name $buffers {
    lappend buffer_pins [get_pins $name/Y]
    dict set is_buffer $name 1
}

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------

proc ps {seconds} {
    expr {$seconds * 1e12}
}

proc leaf_net {pin} {
    set net [[sta::sta_to_db_pin $pin] getNet]
    expr {$net eq "NULL" ? "" : [$net getName]}
}

# Worst slack, hold-buffer delay and clock split of one path end
proc path_record {end scene} {
    set points [get_property $end points]
    set previous_arrival 0.0
    set buffer_delay 0.0
    set on_path {}
    foreach point $points {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        set inst [get_full_name [$pin instance]]
        if {[dict exists $::is_buffer $inst] && [get_property $pin direction] eq "output"} {
            set buffer_delay [expr {$buffer_delay + $arrival - $previous_arrival}]
            lappend on_path $inst
        }
        set previous_arrival $arrival
    }

    set start [get_property $end startpoint]
    set launch_pin ""
    if {![$start is_top_level_port]} {
        foreach pin [get_pins -of_objects [$start instance]] {
            if {[get_property $pin is_register_clock]} {
                set launch_pin $pin
            }
        }
    }
    set launch_net ""
    set capture_net ""
    if {$launch_pin ne ""} {
        set launch [get_property $launch_pin arrival_min_rise]
        set start_kind register
        set launch_net [leaf_net $launch_pin]
    } else {
        set launch [get_property [lindex $points 0] arrival]
        set start_kind port
    }
    set end_pin [get_property $end endpoint]
    if {![$end_pin is_top_level_port]} {
        foreach pin [get_pins -of_objects [$end_pin instance]] {
            if {[get_property $pin is_register_clock]} {
                set capture_net [leaf_net $pin]
            }
        }
    }
    set arrival [ps [$end data_arrival_time]]
    dict create launch_net $launch_net capture_net $capture_net pin [get_property $end endpoint] scene $scene slack [get_property $end slack] buffer_delay $buffer_delay buffers $on_path \
        start [get_full_name $start] start_kind $start_kind \
        launch_clock [get_full_name [get_property $end startpoint_clock]] \
        capture_clock [get_full_name [get_property $end endpoint_clock]] \
        launch $launch capture [ps [$end target_clk_delay]] data [expr {$arrival - $launch}] \
        required [ps [$end data_required_time]] crpr [ps [$end check_crpr]] hold [ps [$end margin]]
}

# Each endpoint keeps, for each scene, its worst path and its worst path
# through a hold buffer. The paths differ where a branch without buffers
# binds.
set records [dict create]
foreach scene $scenes {
    set_mode [lindex [split $scene _] 0]
    set count 0
    foreach end [find_timing_paths -path_delay min -scenes $scene -through $buffer_pins \
                     -group_path_count 1000000 -endpoint_path_count 1] {
        dict lappend records [get_full_name [get_property $end endpoint]] [path_record $end $scene]
        incr count
    }
    set ends {}
    dict for {name list} $records {
        lappend ends [dict get [lindex $list 0] pin]
    }
    foreach end [find_timing_paths -path_delay min -scenes $scene -to $ends \
                     -group_path_count 1000000 -endpoint_path_count 1] {
        dict lappend records [get_full_name [get_property $end endpoint]] [path_record $end $scene]
    }
    puts "Paths: $count endpoints behind hold buffers in $scene"
}

# A buffer on a branch that no endpoint's worst path passes gets the worst
# path through itself.
set seen [dict create]
dict for {name list} $records {
    foreach record $list {
        foreach buffer [dict get $record buffers] {
            dict set seen $buffer 1
        }
    }
}
set branch_count 0
foreach name $buffers {
    if {[dict exists $seen $name]} {
        continue
    }
    foreach scene $scenes {
        set_mode [lindex [split $scene _] 0]
        foreach end [find_timing_paths -path_delay min -scenes $scene -through [get_pins $name/Y] \
                         -group_path_count 1 -endpoint_path_count 1] {
            dict lappend records [get_full_name [get_property $end endpoint]] [path_record $end $scene]
        }
    }
    incr branch_count
}
puts "Paths: $branch_count hold buffers on branches off the worst paths"
set_mode func

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------

set class_names {
    scan  "Scan links in shift mode"
    func  "Functional clk to clk"
    shift "Register paths timed in shift mode only"
    sram  "SRAM inputs"
    other "Other"
}

# The class follows the path that would bind without the buffers.
proc endpoint_class {record} {
    set pin [dict get $record pin]
    if {[$pin is_top_level_port]} {
        return [list other "output port"]
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    set pin_name [get_property $pin lib_pin_name]
    if {[[$inst getMaster] isBlock]} {
        return [list sram macro]
    }
    if {[dict get $record start_kind] eq "port"} {
        if {[string match scan_in* [dict get $record start]]} {
            return [list other "scan input port"]
        }
        return [list other "input port"]
    }
    set master [[$inst getMaster] getName]
    if {$pin_name eq "SI" || [string match DLL* $master]} {
        return [list scan "scan link"]
    }
    if {[string match ICG* $master]} {
        return [list other "clock-gate enable"]
    }
    set launch [dict get $record launch_clock]
    set capture [dict get $record capture_clock]
    if {$launch ne $capture} {
        if {[string match shift_* [dict get $record scene]]} {
            return [list shift "$launch to $capture"]
        }
        return [list other "$launch to $capture"]
    }
    if {$launch eq "clk"} {
        return [list func "clk to clk"]
    }
    return [list other "$launch to $capture"]
}

set endpoints [dict create]
dict for {end list} $records {
    set with ""
    set binding ""
    set without ""
    foreach record $list {
        set slack [dict get $record slack]
        set bare [expr {$slack - [dict get $record buffer_delay]}]
        if {$with eq "" || $slack < $with} {
            set with $slack
        }
        if {$without eq "" || $bare < $without} {
            set without $bare
            set binding $record
        }
    }
    lassign [endpoint_class $binding] class detail
    dict set endpoints $end [dict create class $class detail $detail with $with without $without record $binding]
}

# Each buffer serves the endpoint with the least slack without buffers among
# those whose paths pass it. The others are only downstream of it.
set buffer_end [dict create]
dict for {end list} $records {
    set entry [dict get $endpoints $end]
    foreach record $list {
        foreach name [dict get $record buffers] {
            if {![dict exists $buffer_end $name]
                || [dict get $entry without] < [dict get $endpoints [dict get $buffer_end $name] without]} {
                dict set buffer_end $name $end
            }
        }
    }
}
set buffer_class [dict create]
set served [dict create]
dict for {name end} $buffer_end {
    dict set buffer_class $name [dict get $endpoints $end class]
    dict incr served $end
}
set unplaced {}
foreach name $buffers {
    if {![dict exists $buffer_class $name]} {
        lappend unplaced $name
    }
}
if {[llength $unplaced]} {
    error "[llength $unplaced] hold buffers lie on no timed path: [lrange $unplaced 0 9]"
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

proc median {values} {
    set values [lsort -real $values]
    set count [llength $values]
    if {!$count} {
        return 0.0
    }
    expr {($count % 2) ? [lindex $values [expr {$count / 2}]]
          : ([lindex $values [expr {$count / 2 - 1}]] + [lindex $values [expr {$count / 2}]]) / 2.0}
}

set report [open $out_dir/hold_classes.txt w]
set header [format "%-42s %8s %9s %8s %8s %8s %8s %8s %8s" Class Buffers Endpoints Worst Median \
                "Bare wst" "Bare med" "Bare <0" Needed]
puts $report $header
puts $header
set total_buffers 0
set total_ends 0
set total_needed 0
foreach {class title} $class_names {
    set count 0
    set delay 0.0
    dict for {name end} $buffer_end {
        if {[dict get $endpoints $end class] eq $class} {
            incr count
        }
    }
    set with {}
    set without {}
    set failing 0
    set needed 0
    dict for {end entry} $endpoints {
        if {![dict exists $served $end] || [dict get $entry class] ne $class} {
            continue
        }
        lappend with [dict get $entry with]
        lappend without [dict get $entry without]
        set record [dict get $entry record]
        if {[dict get $entry without] < 0} {
            incr failing
            set step [expr {[dict get $record buffer_delay] / max(1, [llength [dict get $record buffers]])}]
            incr needed [expr {int(ceil(-[dict get $entry without] / $step))}]
        }
    }
    incr total_buffers $count
    incr total_ends [llength $with]
    incr total_needed $needed
    set worst [expr {[llength $with] ? [lindex [lsort -real $with] 0] : 0.0}]
    set bare_worst [expr {[llength $without] ? [lindex [lsort -real $without] 0] : 0.0}]
    set line [format "%-42s %8d %9d %8.1f %8.1f %8.1f %8.1f %8d %8d" $title $count [llength $with] \
                  $worst [median $with] $bare_worst [median $without] $failing $needed]
    puts $report $line
    puts $line
}
set line [format "%-42s %8d %9d %8s %8s %8s %8s %8s %8d" Total $total_buffers $total_ends "" "" "" "" "" $total_needed]
puts $report $line
puts $line

# Scan links by clock leaf
foreach side {same apart} {
    set links($side) 0
    set link_buffers($side) 0
    set link_failing($side) 0
}
dict for {end count} $served {
    set entry [dict get $endpoints $end]
    if {[dict get $entry class] ne "scan"} {
        continue
    }
    set record [dict get $entry record]
    set side [expr {[dict get $record launch_net] eq [dict get $record capture_net] ? "same" : "apart"}]
    incr links($side)
    incr link_buffers($side) $count
    if {[dict get $entry without] < 0} {
        incr link_failing($side)
    }
}
puts $report "\nScan links served, by clock leaf of the two flops"
foreach side {same apart} title {"on one leaf net" "on different leaf nets"} {
    puts $report [format "  %-40s %8d buffers %6d links %6d failing without" $title \
                      $link_buffers($side) $links($side) $link_failing($side)]
}

# Other endpoints by kind
set kinds [dict create]
set kind_buffers [dict create]
dict for {end entry} $endpoints {
    if {[dict exists $served $end] && [dict get $entry class] eq "other"} {
        dict incr kinds [dict get $entry detail]
    }
}
dict for {name end} $buffer_end {
    if {[dict get $endpoints $end class] eq "other"} {
        dict lappend kind_buffers [dict get $endpoints $end detail] $name
    }
}
puts $report "\nOther endpoints by kind"
dict for {kind count} $kinds {
    puts $report [format "  %-40s %8d %9d" $kind [llength [dict get $kind_buffers $kind]] $count]
}

# Endpoints in detail, worst without buffers first
set detail [open $out_dir/hold_endpoints.tsv w]
puts $detail [join {endpoint class detail buffers_served scene slack bare_slack buffers buffer_delay start
                    launch_clock capture_clock launch capture crpr data check launch_net capture_net} \t]
set order {}
dict for {end count} $served {
    set entry [dict get $endpoints $end]
    lappend order [list $end [dict get $entry without]]
}
foreach item [lsort -real -index 1 $order] {
    set end [lindex $item 0]
    set entry [dict get $endpoints $end]
    set record [dict get $entry record]
    puts $detail [join [list $end [dict get $entry class] [dict get $entry detail] [dict get $served $end] \
        [dict get $record scene] \
        [format %.2f [dict get $entry with]] [format %.2f [dict get $entry without]] \
        [llength [dict get $record buffers]] [format %.2f [dict get $record buffer_delay]] \
        [dict get $record start] [dict get $record launch_clock] [dict get $record capture_clock] \
        [format %.2f [dict get $record launch]] [format %.2f [dict get $record capture]] \
        [format %.2f [dict get $record crpr]] [format %.2f [dict get $record data]] \
        [format %.2f [expr {[dict get $record required] - [dict get $record capture] - [dict get $record crpr]}]] \
        [dict get $record launch_net] [dict get $record capture_net]] \t]
}
close $detail

# Worst five of each class without buffers. Skew is capture less launch
# arrival, net of the common-path credit.
puts $report "\nWorst endpoints of each class without buffers (ps)"
puts $report [format "%-6s %-58s %7s %7s %6s %6s %6s %6s %6s %6s %6s %5s" Class Endpoint Launch Capture \
                  CRPR Skew Data Check Bare Bufs Slack Leaf]
foreach {class title} $class_names {
    set shown 0
    foreach item [lsort -real -index 1 $order] {
        set end [lindex $item 0]
        set entry [dict get $endpoints $end]
        if {[dict get $entry class] ne $class || $shown >= 5} {
            continue
        }
        set record [dict get $entry record]
        set skew [expr {[dict get $record capture] + [dict get $record crpr] - [dict get $record launch]}]
        set check [expr {[dict get $record required] - [dict get $record capture] - [dict get $record crpr]}]
        set leaf [expr {[dict get $record launch_net] eq "" ? "-" :
                        [dict get $record launch_net] eq [dict get $record capture_net] ? "same" : "apart"}]
        puts $report [format "%-6s %-58s %7.1f %7.1f %6.1f %6.1f %6.1f %6.1f %6.1f %6.1f %6.1f %5s" $class $end \
            [dict get $record launch] [dict get $record capture] [dict get $record crpr] $skew \
            [expr {[dict get $record data] - [dict get $record buffer_delay]}] $check \
            [dict get $entry without] [dict get $record buffer_delay] [dict get $entry with] $leaf]
        incr shown
    }
}
set extracted_worst [tcl::mathfunc::min {*}[lmap scene $scenes {worst_slack -min -scene $scene}]]

# ----------------------------------------------------------------------------
# Estimates against extraction
# ----------------------------------------------------------------------------

# The same endpoints, timed with the wires of the placement estimate and of
# global routes as the clock and routing stages see them
source $SETRC_FILE
set_wire_rc -clock -layer $CTS_WIRE_LAYER
foreach mode {func shift} {
    set_mode $mode
    foreach corner {slow fast} {
        define_scene ${mode}_${corner}_estimate -mode $mode -liberty $corner_libs($corner)
    }
}
set_mode func

proc estimate_gaps {} {
    set gaps [dict create]
    dict for {end count} $::served {
        set entry [dict get $::endpoints $end]
        set record [dict get $entry record]
        set scene [dict get $record scene]
        set_mode [lindex [split $scene _] 0]
        set path [lindex [find_timing_paths -path_delay min -to [dict get $record pin] -scenes ${scene}_estimate] 0]
        if {$path ne ""} {
            dict lappend gaps [dict get $entry class] [expr {[get_property $path slack] - [dict get $entry with]}]
        }
    }
    set_mode func
    return $gaps
}

estimate_parasitics -placement
set placement_gaps [estimate_gaps]
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
global_route -allow_congestion
estimate_parasitics -global_routing
set route_gaps [estimate_gaps]

puts $report "\nHold slack of the served endpoints by estimate, less that by extraction (ps)"
puts $report [format "%-42s %9s %9s %9s %9s" Class "Place med" "Place p10" "Route med" "Route p10"]
foreach {class title} $class_names {
    set line [format "%-42s" $title]
    foreach gaps [list $placement_gaps $route_gaps] {
        set values [expr {[dict exists $gaps $class] ? [lsort -real [dict get $gaps $class]] : {}}]
        if {[llength $values]} {
            append line [format " %9.1f %9.1f" [median $values] [lindex $values [expr {[llength $values] / 10}]]]
        } else {
            append line [format " %9s %9s" - -]
        }
    }
    puts $report $line
}
close $report

puts [format "Hold classes: %d hold buffers (%d in the logs), %d endpoints served of %d behind them, worst hold slack %.1f ps" \
          [llength $buffers] $logged $total_ends [dict size $endpoints] $extracted_worst]
