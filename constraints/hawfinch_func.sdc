# ============================================================================
# hawfinch_func.sdc : functional mode constraints of hawfinch
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The core clock's period in ps. A speed grade's SDC sets core_period and
# then reads this file, so that every other constraint stays the same.
if {![info exists core_period]} {
    set core_period 1000
}
create_clock -name clk  -period $core_period [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# Mode: scan_en is held low outside test
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM views are typical only, so they carry twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

# Ports held by case analysis get no driver and no load.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y \
    [get_ports {clk rst_n pclk presetn src_valid src_data[*] src_last src_row_start
                recon_valid recon_data[*] recon_last ec_ready
                apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_load 4 [get_ports {src_ready recon_ready ec_valid ec_data[*] ec_last
                       apb_prdata[*] apb_pready apb_pslverr irq}]

# ----------------------------------------------------------------------------
# clk: source stream
# ----------------------------------------------------------------------------

set core_edge [at_mean_arrival clk]

set source_inputs [get_ports {src_valid src_data[*] src_last src_row_start}]
set_input_delay  {*}$core_edge -max 450 $source_inputs
set_input_delay  {*}$core_edge -min 0   $source_inputs
set_output_delay {*}$core_edge -max 450 [get_ports src_ready]
set_output_delay {*}$core_edge -min 0   [get_ports src_ready]

# ----------------------------------------------------------------------------
# clk: reconstructed stream
# ----------------------------------------------------------------------------

set recon_inputs [get_ports {recon_valid recon_data[*] recon_last}]
set_input_delay  {*}$core_edge -max 350 $recon_inputs
set_input_delay  {*}$core_edge -min 0   $recon_inputs
set_output_delay {*}$core_edge -max 350 [get_ports recon_ready]
set_output_delay {*}$core_edge -min 0   [get_ports recon_ready]

# ----------------------------------------------------------------------------
# clk: entropy-coder stream
# ----------------------------------------------------------------------------

set coder_outputs [get_ports {ec_valid ec_data[*] ec_last}]
set_input_delay  {*}$core_edge -max 400 [get_ports ec_ready]
set_input_delay  {*}$core_edge -min 0   [get_ports ec_ready]
set_output_delay {*}$core_edge -max 400 $coder_outputs
set_output_delay {*}$core_edge -min 0   $coder_outputs

# ----------------------------------------------------------------------------
# pclk: APB and interrupt
# ----------------------------------------------------------------------------

set bus_edge [at_mean_arrival pclk]

set bus_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set bus_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr irq}]
set_input_delay  {*}$bus_edge -max 5000 $bus_inputs
set_input_delay  {*}$bus_edge -min 0    $bus_inputs
set_output_delay {*}$bus_edge -max 5000 $bus_outputs
set_output_delay {*}$bus_edge -min 0    $bus_outputs

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# The chip ties scan_in low outside test. scan_out is gated by scan_en, so
# it is constant in this mode and needs no budget.
set_case_analysis 0 [get_ports {scan_in[*]}]

# ----------------------------------------------------------------------------
# Asynchronous inputs and crossings
# ----------------------------------------------------------------------------

# rst_n is asynchronous and enters through a synchronizer on clk. The input
# delay only starts its path, and one clk period bounds the wire to the
# first stage. Hold has no meaning for it.
set_input_delay {*}$core_edge 0 [get_ports rst_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# presetn is asynchronous and enters through a synchronizer on pclk. It gets
# the same bound as rst_n so that both resets arrive alike.
set_input_delay {*}$bus_edge 0 [get_ports presetn]
set_max_delay $core_period -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# clk and pclk are asynchronous, and every crossing ends in a synchronizer or
# a handshake. One clk period bounds the data against its qualifier.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]

# Crossing data is sampled only after the synchronized qualifier, so hold
# between the two clocks does not apply.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
