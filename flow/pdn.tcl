# ============================================================================
# pdn.tcl : power grid from the rails to the M9 straps
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M9

# M2 rails double the M1 rails, which are 18 nm wide at 70 ohm per um. With
# M1 alone, short rows at the macro pins dropped 21 mV.
add_pdn_stripe -grid core -layer M1 -width $PDN_RAIL_WIDTH -followpins
add_pdn_stripe -grid core -layer M2 -width $PDN_RAIL_WIDTH -followpins
add_pdn_stripe -grid core -layer M5 -width $PDN_M5_WIDTH -pitch $PDN_M5_PITCH \
    -offset [expr {$PDN_M5_PITCH / 2}] -snap_to_grid
add_pdn_stripe -grid core -layer M6 -width $PDN_M6_WIDTH -pitch $PDN_M6_PITCH \
    -offset [expr {$PDN_M6_PITCH / 2}] -snap_to_grid
add_pdn_stripe -grid core -layer M7 -width $PDN_M7_WIDTH -pitch $PDN_M7_PITCH \
    -offset [expr {$PDN_M7_PITCH / 2}] -snap_to_grid
add_pdn_stripe -grid core -layer M8 -width $PDN_TOP_WIDTH -pitch $PDN_TOP_PITCH \
    -offset [expr {$PDN_TOP_PITCH / 2}]
add_pdn_stripe -grid core -layer M9 -width $PDN_TOP_WIDTH -pitch $PDN_TOP_PITCH \
    -offset [expr {$PDN_TOP_PITCH / 2}]

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $PDN_M6_M7_CUT_PITCH
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $PDN_M8_M9_CUT_PITCH

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------

# The SRAM supplies are horizontal M4 pins across the whole macro. M5 straps
# over each macro take them up to the M6 straps of the core grid.
# The grid keeps no halo, so that core straps reach the rails next to the
# macros, which the row halo already holds apart.
proc macro_grid {name master width pitch} {
    define_pdn_grid -name $name -macro -voltage_domains CORE -cells $master -halo 0
    add_pdn_stripe -grid $name -layer M5 -width $width -pitch $pitch \
        -offset [expr {$pitch / 2}] -snap_to_grid
    add_pdn_connect -grid $name -layers {M4 M5}
    add_pdn_connect -grid $name -layers {M5 M6}
}

macro_grid sram fakeram_256x128 $PDN_M5_WIDTH $PDN_SRAM_M5_PITCH

# A head bank draws its current through an area a quarter of a RAM's, and
# one M5 strap over it left 25 mV of drop in the M5 to M6 vias. Wider M5
# straps at a fifth of the pitch spread that current over many more vias.
macro_grid regfile fakeregfile_128x64 $PDN_REGFILE_M5_WIDTH $PDN_REGFILE_M5_PITCH

pdngen
