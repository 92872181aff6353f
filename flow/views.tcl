# ============================================================================
# views.tcl : hand-off abstract, timing model and parasitics
# ============================================================================

source flow/config.tcl
set_thread_count $::env(NUM_CORES)

set out_dir $::env(STAGE_DIR)
set corner  $::env(VIEW_CORNER)

# ----------------------------------------------------------------------------
# Libraries of one corner
# ----------------------------------------------------------------------------

# One corner a session, because with both loaded the fast model takes the
# slow clock to output and hides hold misses at the top.
read_lef $TECH_LEF
foreach lef [concat $SC_LEF $ADDITIONAL_LEFS] {
    read_lef $lef
}
array set libs_of [list slow $LIB_SLOW typical [corner_libs TT] fast $LIB_FAST]
set corner_libs $libs_of($corner)
foreach lib [concat $corner_libs $ADDITIONAL_LIBS] {
    read_liberty $lib
}
read_db $::env(INPUT_DB)

# ----------------------------------------------------------------------------
# Constraints without port drivers
# ----------------------------------------------------------------------------

# write_timing_model adds the delay of a port's driving cell to every arc,
# which makes the model's hold look better than flat timing. The chip gives
# its own drivers, so the block's are left out here.
rename set_driving_cell block_driving_cell
proc set_driving_cell {args} {}

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Parasitics and timing model
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $ROUTE_RC_RULES
write_spef $out_dir/$DESIGN_NAME\_$corner.spef
write_timing_model -library_name $DESIGN_NAME\_$corner $out_dir/$DESIGN_NAME\_$corner.lib

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# The keep-out's obstructions only hold the block's own router out, and the
# chip places its sensor there, so the abstract leaves it open on M1 to M7.
if {$corner eq "slow"} {
    set block [ord::get_db_block]
    foreach obstruction [$block getObstructions] {
        if {[lsearch -exact $KEEPOUT_LAYERS [[[$obstruction getBBox] getTechLayer] getName]] >= 0} {
            odb::dbObstruction_destroy $obstruction
        }
    }
    write_abstract_lef $out_dir/$DESIGN_NAME.lef
}

puts "Views: $corner corner written to $out_dir"
