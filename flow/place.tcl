# ============================================================================
# place.tcl : global placement, scan chains, repair and placed timing
# ============================================================================

source flow/load.tcl
source flow/checks.tcl

set block [ord::get_db_block]
set out_dir $::env(STAGE_DIR)

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
global_placement -timing_driven -density $PLACE_DENSITY

source flow/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------

# scan_en is held by case analysis in both modes, so its net is buffered
# only when asked for.
estimate_parasitics -placement
repair_design -case_ports
detailed_placement
check_placement
global_connect

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_supply_pins
check_macros
check_constraints

write_db $out_dir/place.odb
write_def $out_dir/place.def
write_verilog $out_dir/place.v

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
source flow/report.tcl
