# ============================================================================
# route.tcl : global and detailed routing, repair and fill
# ============================================================================

source flow/load.tcl
source flow/modes.tcl
source flow/checks.tcl
source flow/late_checks.tcl

set block [ord::get_db_block]
set out_dir $::env(STAGE_DIR)

# ----------------------------------------------------------------------------
# Limits and constraints
# ----------------------------------------------------------------------------

set_max_fanout $REPAIR_MAX_FANOUT [current_design]
set_wire_rc -clock -layer $CTS_WIRE_LAYER
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_constraints_after_tree

# ----------------------------------------------------------------------------
# Global route and repair
# ----------------------------------------------------------------------------

set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
global_route -congestion_report_file $out_dir/congestion.rpt
estimate_parasitics -global_routing
puts [format "Global route: WNS %.1f ps, TNS %.1f ps at SS, hold WNS %.1f ps in both modes" \
          [worst_slack -max -scene slow] [total_negative_slack -max -scene slow] [worst_slack -min]]

release_scan_enable
repair_design -case_ports -slew_margin $REPAIR_SLEW_MARGIN
read_constraints_after_tree
repair_timing -setup -setup_margin $SETUP_MARGIN
repair_timing -hold -hold_margin $ROUTE_HOLD_MARGIN
detailed_placement
check_placement
global_route -congestion_report_file $out_dir/congestion.rpt
estimate_parasitics -global_routing
puts [format "Repaired: WNS %.1f ps, TNS %.1f ps at SS, hold WNS %.1f ps in both modes" \
          [worst_slack -max -scene slow] [total_negative_slack -max -scene slow] [worst_slack -min]]

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route -output_drc $out_dir/drc.rpt -verbose 1
set channel [open $out_dir/drc.rpt]
set drc_count [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
set antenna_count [check_antennas -report_file $out_dir/antenna.rpt]

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

filler_placement $FILL_CELLS
global_connect
check_placement

# ----------------------------------------------------------------------------
# Checks and results
# ----------------------------------------------------------------------------

check_supply_pins
check_macros
check_tree_constraints

write_db $out_dir/route.odb
write_def $out_dir/route.def
puts "Routed: $drc_count router violations, $antenna_count antenna violations"
