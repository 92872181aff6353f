# Hawfinch-SME sign-off limits, metal-only ECO on the spare-cell revision, from the specification
kind = "block"
kit = "asap7"
cells = 100000                          # ceiling: twice the planned 50,000

[limits]
ir_drop_pct = 2.5                       # per rail

[routing]
top_layer = "M7"                        # signal routing M1 to M7

[power]
corner = "SS"                           # targets stand at SS, 0.63 V, 100 C
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeregfile_128x64 = 1.5

# Clocks by mode

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Port budgets by interface

[[timing.port]]
name = "src_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "recon_*"
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "ec_*"
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Throughput at a chain depth of 8

[[goal]]
figure = "bench_ctu_cycles"
max = 7800

# Window parity, as in the released design

[[goal]]
figure = "bench_max_parity_false"
max = 0

[[goal]]
figure = "bench_max_parity_missed"
max = 0

# Released outline: 305.37 x 203.58 um, 1.5:1 at 52% utilization

[[goal]]
figure = "die_area_um2"
max = 62170
