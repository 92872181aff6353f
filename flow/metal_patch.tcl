# ============================================================================
# metal_patch.tcl : metal change wired onto spare cells
# ============================================================================

source flow/load.tcl
source flow/parity_procs.tcl
source flow/clock_procs.tcl
source flow/spare_procs.tcl
source $::env(PATCH_FILE)

set block [ord::get_db_block]
set out_dir $::env(STAGE_DIR)
set dbu [$block getDefUnits]

write_closed_places $out_dir/spare_places.txt
set cell_count [llength [$block getInsts]]

proc database_name {name} {
    string map {[ \\[ ] \\]} $name
}

# ----------------------------------------------------------------------------
# Spares beside the register file
# ----------------------------------------------------------------------------

# Spares of each master, nearest first from the registers that the change
# rewires. A spare is free while its inputs are still on its cluster's tie.
set targets {}
foreach rewire $metal_rewires {
    set name [lindex $rewire 0]
    if {$name ne "flop"} {
        set inst [$block findInst [database_name $name]]
        if {$inst eq "NULL"} {
            error "no register $name"
        }
        lappend targets [center $inst]
    }
}
set sum_x 0.0
set sum_y 0.0
foreach point $targets {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
}
set origin [list [expr {$sum_x / [llength $targets]}] [expr {$sum_y / [llength $targets]}]]

# The register is a spare flop on a pclk leaf, already on a chain
set flop [take_spare SDFHx1_ASAP7_75t_R $origin pclk]
set flop_output [[$flop findITerm QN] getNet]

# ----------------------------------------------------------------------------
# Gates and rewires
# ----------------------------------------------------------------------------

set touched {}

# Data nets of the rewired pins, as they stand before any change
foreach rewire $metal_rewires {
    lassign $rewire name pin label
    if {$name ne "flop"} {
        set old_net($name) [[[$block findInst [database_name $name]] findITerm $pin] getNet]
    }
}

foreach gate $metal_gates {
    lassign $gate label master_name pins
    set spare($label) [take_spare $master_name $origin]
    set output($label) [odb::dbNet_create $block metal_$label]
    foreach iterm [$spare($label) getITerms] {
        if {[$iterm isOutputSignal]} {
            move_pin $iterm $output($label)
        }
    }
}

foreach gate $metal_gates {
    lassign $gate label master_name pins
    foreach entry $pins {
        lassign $entry pin source
        lassign $source kind name extra
        switch $kind {
            net {
                set net [$block findNet [database_name $name]]
            }
            gate {
                set net $output($name)
            }
            flop {
                set net $flop_output
            }
            pin {
                set net $old_net($name)
            }
        }
        if {$net eq "NULL"} {
            error "no net for $source"
        }
        move_pin [$spare($label) findITerm $pin] $net
    }
}

foreach rewire $metal_rewires {
    lassign $rewire name pin label
    set inst [expr {$name eq "flop" ? $flop : [$block findInst [database_name $name]]}]
    move_pin [$inst findITerm $pin] $output($label)
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

set moved [count_moved_cells $out_dir/spare_places.txt]
set added [expr {[llength [$block getInsts]] - $cell_count}]
if {$moved || $added} {
    error "$moved cells moved and $added added by a metal change"
}

set channel [open $out_dir/spares_used.txt w]
puts $channel [format "%-14s %-22s %s" flop [$flop getName] [[$flop getMaster] getName]]
foreach gate $metal_gates {
    set label [lindex $gate 0]
    lassign [center $spare($label)] x y
    puts $channel [format "%-14s %-22s %-20s %.2f %.2f" $label [$spare($label) getName] \
                       [lindex $gate 1] [expr {$x / $dbu}] [expr {$y / $dbu}]]
}
close $channel

set channel [open $out_dir/touched.txt w]
puts $channel [join [lsort -unique $touched] \n]
close $channel

write_db $out_dir/patch.odb
puts [format "Patch: %d spare gates and spare flop %s on %s, %d nets touched, %d cells moved, %d added" \
          [llength $metal_gates] [$flop getName] [[[$flop findITerm CLK] getNet] getName] \
          [llength [lsort -unique $touched]] $moved $added]
