# ============================================================================
# compact.tcl : layout settings of the compact derivative
# ============================================================================

# The released function at the released clock, in a die of the released
# height and a shorter width. Settings that are not named here are the
# released ones.

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# 407 M5 tracks of 96 nm (39.072 um) narrower than released. A whole number
# of tracks, and of tracks of half the difference, keeps every south pin on
# its track when it keeps its distance from a corner or from the middle of
# the south edge, and leaves the die within 266.3 um and 54,220 um2.
set DIE_WIDTH               266.298
set DIE_ASPECT              [expr {266.298 / 203.58}]

# 60% of the core for the released cells and macros, as specified
set CORE_UTILIZATION        0.60

# The SRAM columns keep their order, orientations and pin channels, the keep-
# out keeps its 6.48 um margins and the walker channel its 17.28 um. The
# source and chain columns turn their pinless backs to each other and stand
# one grid step apart at most, which takes 4.3 um that held no rows. The rest
# comes from the hash strip and the east strip, the two regions whose rows
# were least used.
set MACRO_BACK_GAP          0
set MACRO_PLACEMENT         flow/compact_macros.tcl

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# The chip feeds the derivative at a 26.6 um pitch, 10 by 7 points, so that
# no feed carries more current than released and a column lies over the head
# banks.
set PDN_FEED_PITCH          26.6
