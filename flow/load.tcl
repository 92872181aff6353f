# ============================================================================
# load.tcl : libraries, corners and design for every layout stage
# ============================================================================

source flow/config.tcl
set_thread_count $::env(NUM_CORES)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

read_lef $TECH_LEF
foreach lef [concat $SC_LEF $ADDITIONAL_LEFS] {
    read_lef $lef
}

define_corners slow fast
foreach lib [concat $LIB_SLOW $ADDITIONAL_LIBS] {
    read_liberty -corner slow $lib
}
foreach lib [concat $LIB_FAST $ADDITIONAL_LIBS] {
    read_liberty -corner fast $lib
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

if {[info exists ::env(INPUT_DB)]} {
    read_db $::env(INPUT_DB)
} else {
    read_verilog $::env(NETLIST)
    link_design $DESIGN_NAME
}

read_sdc $::env(SDC_FILE)
source $SETRC_FILE
set_dont_use $DONT_USE_CELLS
