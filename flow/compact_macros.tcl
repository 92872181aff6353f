# ============================================================================
# compact_macros.tcl : SRAM placement of the compact derivative
# ============================================================================

# The released order of columns and their orientations, on a narrower core.
# All pins of a bank lie on its west edge in R0, so MY turns them east.
#
#   head | hash strip | window 0-1 > < window 2-3 > keep-out gap < window 4-5 <
#   window 6-7 < source 0-1 < source 2-3 || chain 0-1 > walker < chain 2-3 | east
#
# Changes from the released floorplan, each for the reason given:
# - The source 2-3 and chain 0-1 columns turn their pinless backs to each
#   other with no gap beyond the grid step: the released 4.32 um gap held no
#   rows, since the rows stop 2.16 um from each macro.
# - The hash strip and the east strip give the rest of the width: their rows
#   were the least used of the released core (11% and 10% of their rows).
# - The keep-out margins (6.48 um), the pin channels (8.64 um) and the walker
#   channel (17.28 um) stay, since the compare loop, the banks' hold buffers
#   and the chain walk fill them at about half their rows.

# Instance names of the banks of one master whose names match a pattern, in
# the order of their index
proc bank_query {master pattern} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend names [$inst getName]
        }
    }
    if {![llength $names]} {
        error "no $master instance matches $pattern"
    }
    return [lsort -dictionary $names]
}

proc master_size {name} {
    set master [[ord::get_db] findMaster $name]
    set dbu [[ord::get_db_block] getDefUnits]
    return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# The nearest point of the macro grid, moved one step east where it would
# make a column overlap the one west of it
proc grid_x {target west_edge} {
    set x [expr {round($target / $::MACRO_GRID_X) * $::MACRO_GRID_X}]
    if {$x < $west_edge - 1e-6} {
        set x [expr {$x + $::MACRO_GRID_X}]
    }
    return $x
}

proc grid_y {target} {
    expr {round($target / $::MACRO_GRID_Y) * $::MACRO_GRID_Y}
}

proc fix_macro {name x y orientation} {
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

set windows [bank_query fakeram_256x128 {u_engine.u_window.u_window_bank_*.u_macro}]
set sources [bank_query fakeram_256x128 {u_engine.u_source_buffer.u_source_bank_*.u_macro}]
set chains  [bank_query fakeram_256x128 {u_hash.u_chain_table.u_chain_bank_*.u_macro}]
set heads   [bank_query fakeregfile_128x64 {u_hash.u_head_table.u_head_bank_*.u_macro}]
lassign [master_size fakeram_256x128] ram_width ram_height
lassign [master_size fakeregfile_128x64] rf_width rf_height

# ----------------------------------------------------------------------------
# Columns
# ----------------------------------------------------------------------------

set core_west [expr {$margin}]
set core_east [expr {$width - $margin}]
set keepout_west [expr {$keepout_x - $KEEPOUT_SIZE / 2}]
set keepout_east [expr {$keepout_x + $KEEPOUT_SIZE / 2}]

# West of the keep-out, from the keep-out westwards; the head column stands
# on the west strip.
set head_x [grid_x [expr {$core_west + $WEST_STRIP}] $core_west]
set window_2_x [grid_x [expr {$keepout_west - $WINDOW_GAP_MARGIN - $ram_width}] $core_west]
set window_0_x [grid_x [expr {$window_2_x - $MACRO_PIN_CHANNEL - $ram_width}] $core_west]

# East of the keep-out, eastwards: each column with the space to its west
set columns [list \
    [list $window_0_x MY [lrange $windows 0 1]] \
    [list $window_2_x MY [lrange $windows 2 3]]]
set east_of_keepout [list \
    $WINDOW_GAP_MARGIN R0 [lrange $windows 4 5] \
    $MACRO_PIN_CHANNEL R0 [lrange $windows 6 7] \
    $MACRO_PIN_CHANNEL R0 [lrange $sources 0 1] \
    $MACRO_PIN_CHANNEL R0 [lrange $sources 2 3] \
    $MACRO_BACK_GAP    MY [lrange $chains 0 1] \
    $WALKER_CHANNEL    R0 [lrange $chains 2 3]]
set west_edge $keepout_east
set spaces {}
foreach {space orientation pair} $east_of_keepout {
    set x [grid_x [expr {$west_edge + $space}] $west_edge]
    lappend spaces [expr {$x - $west_edge}]
    lappend columns [list $x $orientation $pair]
    set west_edge [expr {$x + $ram_width}]
}
set east_strip [expr {$core_east - $west_edge}]
if {$east_strip < 0} {
    error [format "the SRAM columns end %.2f um beyond the core" [expr {-$east_strip}]]
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Each SRAM column holds two banks, one on each side of the keep-out's row.
set lower_y [grid_y [expr {$keepout_y - $MACRO_STACK_GAP / 2 - $ram_height}]]
set upper_y [grid_y [expr {$keepout_y + $MACRO_STACK_GAP / 2}]]
foreach column $columns {
    lassign $column x orientation pair
    fix_macro [lindex $pair 0] $x $lower_y $orientation
    fix_macro [lindex $pair 1] $x $upper_y $orientation
}

# Head banks stack in one column on the west strip, facing the hash unit.
set y [grid_y [expr {$keepout_y - (4 * $rf_height + 3 * $MACRO_STACK_GAP) / 2}]]
foreach name $heads {
    fix_macro $name $head_x $y MY
    set y [grid_y [expr {$y + $rf_height + $MACRO_STACK_GAP}]]
}

set hash_strip [expr {$window_0_x - $head_x - $rf_width}]
set gap_west [expr {$keepout_west - $window_2_x - $ram_width}]
puts [format "Macros: hash strip %.2f um, keep-out margins %.2f and %.2f um, pin channels %s um, back gap %.2f um, walker channel %.2f um, east strip %.2f um" \
          $hash_strip $gap_west [lindex $spaces 0] \
          [join [lmap space [concat [expr {$window_2_x - $window_0_x - $ram_width}] [lrange $spaces 1 3]] {format %.2f $space}] /] \
          [lindex $spaces 4] [lindex $spaces 5] $east_strip]
