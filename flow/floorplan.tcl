# ============================================================================
# floorplan.tcl : die, macros, keep-out, pins, taps, scan and grid
# ============================================================================

source flow/load.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set out_dir $::env(STAGE_DIR)

# ----------------------------------------------------------------------------
# Die size
# ----------------------------------------------------------------------------

# Flip-flops are counted at the area of their scan twin, since the swap
# below replaces them before placement.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[regsub {^DFF([HL])QN(x[0-9])} $name {SDF\1\2} twin_name]} {
        set master [[ord::get_db] findMaster $twin_name]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

set margin $CORE_MARGIN
set width $DIE_WIDTH
set height $DIE_HEIGHT

initialize_floorplan -site $PLACE_SITE \
    -die_area [list 0 0 $width $height] \
    -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
source $TRACKS_FILE

set core_area [expr {($width - 2 * $margin) * ($height - 2 * $margin)}]
puts [format "Floorplan: die %.2f x %.2f um, cells %.1f um2, macros %.1f um2, utilization %.1f%%" \
          $width $height $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]

# ----------------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------------

set keepout_x [expr {$KEEPOUT_X_SHARE * $width}]
set keepout_y [expr {$KEEPOUT_Y_SHARE * $height}]
set half [expr {$KEEPOUT_SIZE / 2}]
set keepout [lmap value [list [expr {$keepout_x - $half}] [expr {$keepout_y - $half}] \
                              [expr {$keepout_x + $half}] [expr {$keepout_y + $half}]] {
    expr {round($value * $dbu)}
}]

odb::dbBlockage_create $block {*}$keepout
foreach layer_name $KEEPOUT_LAYERS {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    odb::dbObstruction_create $block $layer {*}$keepout
}

# tapcell cuts rows only around macros, so the rows through the keep-out are
# cut here. Without rows it gets no taps and no M1 rails either.
lassign $keepout keepout_x1 keepout_y1 keepout_x2 keepout_y2
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $keepout_y1 || [$box yMin] >= $keepout_y2} {
        continue
    }
    set name [$row getName]
    set site [$row getSite]
    set site_width [$site getWidth]
    set orient [$row getOrient]
    set row_x1 [$box xMin]
    set row_x2 [$box xMax]
    set row_y [$box yMin]
    odb::dbRow_destroy $row
    set west_sites [expr {($keepout_x1 - $row_x1) / $site_width}]
    if {$west_sites > 0} {
        odb::dbRow_create $block ${name}_west $site $row_x1 $row_y $orient HORIZONTAL \
            $west_sites $site_width
    }
    set east_x [expr {$row_x1 + (($keepout_x2 - $row_x1 + $site_width - 1) / $site_width) * $site_width}]
    set east_sites [expr {($row_x2 - $east_x) / $site_width}]
    if {$east_sites > 0} {
        odb::dbRow_create $block ${name}_east $site $east_x $row_y $orient HORIZONTAL \
            $east_sites $site_width
    }
}

# ----------------------------------------------------------------------------
# Macros, pins and taps
# ----------------------------------------------------------------------------

source flow/macros.tcl
source flow/pins.tcl

tapcell -tapcell_master $TAP_CELL_NAME -endcap_master $TAP_CELL_NAME \
    -distance $TAPCELL_DISTANCE \
    -halo_width_x $MACRO_ROWS_HALO_X -halo_width_y $MACRO_ROWS_HALO_Y

# ----------------------------------------------------------------------------
# Scan flops and clock gate test enables
# ----------------------------------------------------------------------------

source flow/scan_swap.tcl

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

source flow/pdn.tcl

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

source flow/checks.tcl
check_supply_pins
check_macros
check_constraints

write_db $out_dir/floorplan.odb
write_def $out_dir/floorplan.def
