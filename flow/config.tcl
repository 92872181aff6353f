# ============================================================================
# config.tcl : kit files and layout settings by flow stage
# ============================================================================

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------

set DESIGN_NAME             hawfinch
set PLATFORM_DIR            $::env(FLOW_HOME)/platforms/asap7
set VT_LIST                 {R L SL}

set TECH_LEF                $PLATFORM_DIR/lef/asap7_tech_1x_201209.lef
set SC_LEF                  {}
foreach vt $VT_LIST {
    lappend SC_LEF $PLATFORM_DIR/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set ADDITIONAL_LEFS         [list $PLATFORM_DIR/lef/fakeram_256x128.lef \
                                  $PLATFORM_DIR/lef/fakeregfile_128x64.lef]

# Liberty by corner: SS at 0.63 V and 100 C for setup, FF for hold
proc corner_libs {corner} {
    set dir $::PLATFORM_DIR/lib/NLDM
    set libs {}
    foreach vt {RVT LVT SLVT} {
        lappend libs $dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
                     $dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                     $dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
                     $dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib \
                     $dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    }
    return $libs
}
set LIB_SLOW                [corner_libs SS]
set LIB_FAST                [corner_libs FF]

# The SRAM views exist at the typical corner only and serve both corners.
set ADDITIONAL_LIBS         [list $PLATFORM_DIR/lib/NLDM/fakeram_256x128.lib \
                                  $PLATFORM_DIR/lib/NLDM/fakeregfile_128x64.lib]

set SETRC_FILE              $PLATFORM_DIR/setRC.tcl
set TRACKS_FILE             $PLATFORM_DIR/openRoad/make_tracks.tcl

# DFFHQx4 and DFFLQx4 have no scan twin, and SDF* come in only by the swap.
set DONT_USE_CELLS          {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFASRHQNx1*
                            DHLx* DLLx* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
                            ICGx1_ASAP7_75t_L ICGx1_ASAP7_75t_SL}
set CLOCK_GATE_CELL         ICGx1_ASAP7_75t_R
set SLVT_MAX_SHARE          0.25

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set PLACE_SITE              asap7sc7p5t
set CORE_UTILIZATION        0.52
set UTILIZATION_TOLERANCE   0.02
set DIE_ASPECT              1.5
set CORE_MARGIN             4.32

# The outline was sized from the netlist of the RTL freeze and is now fixed,
# so that a later synthesis, the parity ECO's among them, cannot move it.
set DIE_WIDTH               305.37
set DIE_HEIGHT              203.58

# Macros sit on both the row grid and the M4 and M5 track grids
set MACRO_GRID_X            0.432
set MACRO_GRID_Y            2.16
set MACRO_ROWS_HALO_X       2.16
set MACRO_ROWS_HALO_Y       2.16
set MACRO_PIN_CHANNEL       8.64
set MACRO_BACK_GAP          4.32
set MACRO_STACK_GAP         4.32
set WINDOW_GAP_MARGIN       6.48
set WEST_STRIP              4.32
set WALKER_CHANNEL          17.28

set KEEPOUT_SIZE            25.0
set KEEPOUT_X_SHARE         [expr {1.0 / 3.0}]
set KEEPOUT_Y_SHARE         0.5
set KEEPOUT_LAYERS          {M1 M2 M3 M4 M5 M6 M7}

set IO_PLACER_H             M4
set IO_PLACER_V             M5
set CLOCK_PIN_SPAN          10.0

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

set TAP_CELL_NAME           TAPCELL_ASAP7_75t_R
set TAPCELL_DISTANCE        25

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set PDN_RAIL_WIDTH          0.018
set PDN_M5_WIDTH            0.12
set PDN_M5_PITCH            2.7
set PDN_M6_WIDTH            0.288
set PDN_M6_PITCH            5.4
set PDN_SRAM_M5_PITCH       5.4
set PDN_REGFILE_M5_WIDTH    0.216
set PDN_REGFILE_M5_PITCH    1.08
set PDN_M7_WIDTH            0.544
set PDN_M7_PITCH            10.8
set PDN_TOP_WIDTH           1.6
set PDN_TOP_PITCH           5.4
set PDN_M6_M7_CUT_PITCH     0.078
set PDN_M8_M9_CUT_PITCH     0.114
set PDN_FEED_PITCH          30

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set MIN_ROUTING_LAYER       M2
set MAX_ROUTING_LAYER       M7
set PLACE_DENSITY           0.62
set SCAN_CHAINS             16
set SCAN_LOCKUP_CELL        DLLx1_ASAP7_75t_R
set SCAN_GATE_CELL          AND2x2_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

set CTS_BUFFERS             {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set CTS_ROOT_BUFFER         BUFx16f_ASAP7_75t_L
set CTS_WIRE_LAYER          M5
set CTS_MAX_SKEW            30
set CTS_SMALL_CLOCK_BUFFER  BUFx4_ASAP7_75t_L
set CTS_SMALL_CLOCK_SINKS   10
set CTS_BALANCE_BUFFER      BUFx2_ASAP7_75t_R
set CTS_BALANCE_TOLERANCE   15
set CTS_BALANCE_LIMIT       16

# scan_en reaches every flop and is held by case analysis in both modes, so
# no limit of the constraints makes repair build it a tree. This one does.
set REPAIR_MAX_FANOUT       32

# Estimates before detailed routing read slews up to 7% under extraction, so
# repair keeps a fifth of each limit in hand.
set REPAIR_SLEW_MARGIN      20

# The SRAM clock pins hang on the register tree this far ahead of the
# registers that drive their inputs, at SS.
set MACRO_CLOCK_LEAD        40
set MACRO_CLOCK_PINS        {clk rclk wclk}
set MACRO_CLOCK_BUFFER      BUFx4_ASAP7_75t_L
set MACRO_CLOCK_LEVELS      5

set SETUP_MARGIN            5
set HOLD_MARGIN             10

# Global routes read hold about 15 ps worse than extraction and sign-off.
# With the margin of the clock stage there, routing added 1,600 hold buffers
# that the extracted design did not need, so only worse misses are repaired.
set ROUTE_HOLD_MARGIN       -10

# Limits of the clock report. Sign-off holds registers on port paths within
# 5% of the period or 30 ps of the mean arrival, whichever is larger.
set CLOCK_SKEW_LIMIT        60
set PORT_SKEW_SHARE         0.05
set PORT_SKEW_FLOOR         30

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Each threshold implant has fillers of its own, and rows take them by
# their neighbours' implant.
set FILL_CELLS              {}
foreach vt $VT_LIST {
    lappend FILL_CELLS FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt
}
set ROUTE_RC_RULES          $PLATFORM_DIR/rcx_patterns.rules

# ----------------------------------------------------------------------------
# Hold repair on routes
# ----------------------------------------------------------------------------

# Extraction reads some scan inputs up to 10 ps short after the routing
# stage's margin, and sign-off reads them up to 1.3 ps worse again.
set ECO_HOLD_MARGIN         4
set ECO_HOLD_BUFFER         BUFx2_ASAP7_75t_R
set ECO_HOLD_ROUNDS         3

# ----------------------------------------------------------------------------
# Stream out
# ----------------------------------------------------------------------------

set KLAYOUT_TECH            $PLATFORM_DIR/KLayout/asap7.lyt
set GDS_FILES               {}
foreach vt $VT_LIST {
    lappend GDS_FILES $PLATFORM_DIR/gds/asap7sc7p5t_28_${vt}_220121a.gds
}

# The SRAM macros of the kit have LEF views alone.
set GDS_ALLOW_EMPTY         {^fake(ram|regfile)_}

# ----------------------------------------------------------------------------
# Speed grade
# ----------------------------------------------------------------------------

# A speed grade's own settings, in the file that FLOW_SETTINGS names, come
# last and override the ones above.
if {[info exists ::env(FLOW_SETTINGS)]} {
    source $::env(FLOW_SETTINGS)
}
