# ============================================================================
# macros.tcl : SRAM placement along the data flow
# ============================================================================

# Banks of one kind, in the order of their index
proc find_banks {master_name pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} {
            continue
        }
        if {[regexp "^$pattern" [$inst getName] -> index]} {
            lappend found [list $index $inst]
        }
    }
    if {![llength $found]} {
        error "no $master_name instance matches $pattern"
    }
    return [lmap pair [lsort -integer -index 0 $found] { lindex $pair 1 }]
}

proc snap {value grid} {
    expr {round($value / $grid) * $grid}
}

proc put_macro {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

set window_banks [find_banks fakeram_256x128 {u_engine\.u_window\.u_window_bank_([0-9]+)\.u_macro$}]
set source_banks [find_banks fakeram_256x128 {u_engine\.u_source_buffer\.u_source_bank_([0-9]+)\.u_macro$}]
set chain_banks  [find_banks fakeram_256x128 {u_hash\.u_chain_table\.u_chain_bank_([0-9]+)\.u_macro$}]
set head_banks   [find_banks fakeregfile_128x64 {u_hash\.u_head_table\.u_head_bank_([0-9]+)\.u_macro$}]

set ram_master [[lindex $window_banks 0] getMaster]
set ram_width  [expr {double([$ram_master getWidth]) / $dbu}]
set ram_height [expr {double([$ram_master getHeight]) / $dbu}]
set rf_master  [[lindex $head_banks 0] getMaster]
set rf_width   [expr {double([$rf_master getWidth]) / $dbu}]
set rf_height  [expr {double([$rf_master getHeight]) / $dbu}]

# ----------------------------------------------------------------------------
# Columns, west to east
# ----------------------------------------------------------------------------

# All pins lie on the west edge in R0, so MY turns them east. Every column
# faces a channel that takes the hold buffers of its pins.
set core_west [expr {$margin}]
set core_east [expr {$width - $margin}]
set gap_half  [expr {$KEEPOUT_SIZE / 2 + $WINDOW_GAP_MARGIN}]

set head_x     [snap [expr {$core_west + $WEST_STRIP}] $MACRO_GRID_X]
set window_2_x [snap [expr {$keepout_x - $gap_half - $ram_width}] $MACRO_GRID_X]
set window_1_x [snap [expr {$window_2_x - $MACRO_PIN_CHANNEL - $ram_width}] $MACRO_GRID_X]
set window_3_x [snap [expr {$keepout_x + $gap_half}] $MACRO_GRID_X]
set window_4_x [snap [expr {$window_3_x + $ram_width + $MACRO_PIN_CHANNEL}] $MACRO_GRID_X]
set source_1_x [snap [expr {$window_4_x + $ram_width + $MACRO_PIN_CHANNEL}] $MACRO_GRID_X]
set source_2_x [snap [expr {$source_1_x + $ram_width + $MACRO_PIN_CHANNEL}] $MACRO_GRID_X]
set chain_1_x  [snap [expr {$source_2_x + $ram_width + $MACRO_BACK_GAP}] $MACRO_GRID_X]
set chain_2_x  [snap [expr {$chain_1_x + $ram_width + $WALKER_CHANNEL}] $MACRO_GRID_X]

set columns [list \
    $window_1_x MY [lrange $window_banks 0 1] \
    $window_2_x MY [lrange $window_banks 2 3] \
    $window_3_x R0 [lrange $window_banks 4 5] \
    $window_4_x R0 [lrange $window_banks 6 7] \
    $source_1_x R0 [lrange $source_banks 0 1] \
    $source_2_x R0 [lrange $source_banks 2 3] \
    $chain_1_x  MY [lrange $chain_banks 0 1] \
    $chain_2_x  R0 [lrange $chain_banks 2 3]]

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Each SRAM column holds two banks, one on each side of the keep-out's row.
set lower_y [snap [expr {$keepout_y - $MACRO_STACK_GAP / 2 - $ram_height}] $MACRO_GRID_Y]
set upper_y [snap [expr {$keepout_y + $MACRO_STACK_GAP / 2}] $MACRO_GRID_Y]
foreach {x orientation pair} $columns {
    put_macro [lindex $pair 0] $x $lower_y $orientation
    put_macro [lindex $pair 1] $x $upper_y $orientation
}

# Head banks stack in one column of the west strip, facing the hash unit.
set stack_height [expr {4 * $rf_height + 3 * $MACRO_STACK_GAP}]
set y [snap [expr {$keepout_y - $stack_height / 2}] $MACRO_GRID_Y]
foreach inst $head_banks {
    put_macro $inst $head_x $y MY
    set y [snap [expr {$y + $rf_height + $MACRO_STACK_GAP}] $MACRO_GRID_Y]
}

set east_strip [expr {$core_east - $chain_2_x - $ram_width}]
set hash_strip [expr {$window_1_x - $head_x - $rf_width}]
puts [format "Macros: hash strip %.1f um, east strip %.1f um" $hash_strip $east_strip]
