# ============================================================================
# spare_settings.tcl : spare-cell mix, grid and taps
# ============================================================================

# ----------------------------------------------------------------------------
# Cluster mix
# ----------------------------------------------------------------------------

# Regular threshold only, with the design's scan flop. Counts are per
# cluster; the tie cell feeds every input of its own cluster.
set SPARE_MIX {
    SDFHx1_ASAP7_75t_R  2
    INVx1_ASAP7_75t_R   2
    BUFx2_ASAP7_75t_R   2
    AO32x1_ASAP7_75t_R  1
    AO21x1_ASAP7_75t_R  1
    OA21x2_ASAP7_75t_R  1
    NAND2x1_ASAP7_75t_R 1
    NOR2x1_ASAP7_75t_R  1
    XOR2x2_ASAP7_75t_R  1
}
set SPARE_TIE_CELL          TIELOx1_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Grid and unit clusters
# ----------------------------------------------------------------------------

# Columns and rows over the core; a point over a macro moves to the
# nearest register. More points follow until every register is in reach.
set SPARE_COLUMNS           9
set SPARE_ROWS              6
set SPARE_REACH_UM          25.0

# Clusters beside units, at the centroid of the units' registers
set SPARE_UNITS {
    register_file {u_regs.*}                        3
    parity_check  {u_engine.u_match.*parity*}       1
    packer        {u_packer.*}                      1
}

# ----------------------------------------------------------------------------
# Clock taps and hold
# ----------------------------------------------------------------------------

# Domain of a cluster: the clock of most of its nearest registers. A leaf
# whose registers have a path within the tap margin takes no tap.
set SPARE_DOMAIN_REGISTERS  15
set SPARE_TAP_SLACK         30
set SPARE_HOLD_MARGIN       4
set SPARE_HOLD_BUFFER       BUFx2_ASAP7_75t_R
set SPARE_HOLD_ROUNDS       3
