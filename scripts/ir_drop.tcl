# ============================================================================
# ir_drop.tcl : static drop of the placed grid from bump feeds
# ============================================================================

source flow/load.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set out_dir $::env(STAGE_DIR)
set pitch $PDN_FEED_PITCH

# The kit's RC file stops at M7. M8 and M9 take the values that sign-off
# uses, or the drop analysis refuses the grid.
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01
set_layer_rc -via V8 -resistance 6.30E-03

estimate_parasitics -placement
set_power_activity -input -activity 0.2
set_pdnsim_net_voltage -net VDD -voltage 0.63 -corner slow
set_pdnsim_net_voltage -net VSS -voltage 0.0 -corner slow

# Macro power as the specification gives it, in place of the views' own
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        fakeram_256x128    { set_pdnsim_inst_power -inst [$inst getName] -power 3.0e-3 -corner slow }
        fakeregfile_128x64 { set_pdnsim_inst_power -inst [$inst getName] -power 1.5e-3 -corner slow }
    }
}

# ----------------------------------------------------------------------------
# Feeds
# ----------------------------------------------------------------------------

# Bumps alternate VDD and VSS on a square grid of the feed pitch, so each net
# is fed on a grid turned by 45 degrees. A bump lands on the nearest M9 strap
# of its net.
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]

# FEED_FILE names a sign-off feed table, whose points are taken as they are
if {[info exists ::env(FEED_FILE)]} {
    set text [read [set channel [open $::env(FEED_FILE)]]]
    close $channel
    foreach net_name {VDD VSS} supply {0.63 0.0} {
        if {![regexp -line "^$net_name = \\\[(.*)\\\]\$" $text -> entries]} {
            error "no $net_name feeds in $::env(FEED_FILE)"
        }
        set channel [open $out_dir/feeds_$net_name.csv w]
        foreach {- x y} [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} $entries] {
            puts $channel [format "%.3f, %.3f, 4, %s" $x $y $supply]
        }
        close $channel
    }
}

foreach net_name {VDD VSS} parity {0 1} {
    if {[info exists ::env(FEED_FILE)]} {
        break
    }
    set straps {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                lappend straps [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            }
        }
    }
    set straps [lsort -real -unique $straps]
    set channel [open $out_dir/feeds_$net_name.csv w]
    set column 0
    for {set x [expr {$pitch / 2}]} {$x < $width} {set x [expr {$x + $pitch}]} {
        set row 0
        for {set y [expr {$pitch / 2}]} {$y < $height} {set y [expr {$y + $pitch}]} {
            if {($column + $row) % 2 == $parity} {
                set nearest [lindex $straps 0]
                foreach strap $straps {
                    if {abs($strap - $x) < abs($nearest - $x)} {
                        set nearest $strap
                    }
                }
                puts $channel [format "%.3f, %.3f, 4, %s" $nearest $y [expr {$net_name eq "VDD" ? 0.63 : 0.0}]]
            }
            incr row
        }
        incr column
    }
    close $channel
}

# ----------------------------------------------------------------------------
# Analysis
# ----------------------------------------------------------------------------

foreach net_name {VDD VSS} supply {0.63 0.0} {
    analyze_power_grid -net $net_name -corner slow -vsrc $out_dir/feeds_$net_name.csv \
        -voltage_file $out_dir/voltage_$net_name.csv

    set channel [open $out_dir/voltage_$net_name.csv]
    gets $channel
    set worst 0.0
    set total 0.0
    set count 0
    while {[gets $channel line] >= 0} {
        set drop [expr {abs([lindex [split $line ,] end] - $supply) * 1000}]
        set worst [expr {max($worst, $drop)}]
        set total [expr {$total + $drop}]
        incr count
    }
    close $channel
    puts [format "Drop: %s worst %.1f mV, average %.1f mV over %d pins, %d feeds at %s um" \
              $net_name $worst [expr {$total / $count}] $count \
              [llength [split [string trim [read [open $out_dir/feeds_$net_name.csv]]] \n]] $pitch]
}
