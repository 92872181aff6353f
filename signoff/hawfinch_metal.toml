# Hawfinch-SME sign-off configuration of the metal-only ECO
include = [
    "signoff/hawfinch_metal.limits.toml",
    "signoff/hawfinch_feeds.toml",
]
design = "build/metal/src/design.json"
patience = 3

[files]
# The metal change's synthesized netlist, its clock gates under the layout's names
synth = "build/metal/synth/reference.v"
def = "build/metal/final/hawfinch.def"
gds = "build/metal/final/hawfinch.gds"

# The change in metal alone: the spare revision's cells and fill stay as
# they are, and only the nets whose pins the change moves are routed again.

[frozen]
start = "build/spare/final/hawfinch.def"
keep = ["base_layers", "ports", "pins", "outline"]
reason = "a metal-only change on spare cells: every metal and via layer may change, the base layers may not"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 40

# Modes

[[mode]]
name = "func"
sdc = ["constraints/hawfinch_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hawfinch_shift.sdc"]

# Macros with the project's own behavioural models

[[macro]]
name = "fakeram_256x128"
model = ["build/metal/src/sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/metal/src/sim/fakeregfile_128x64.sv"]

# Asynchronous inputs

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous reset ports, each synchronized in every domain that uses it"

# Ports that the limits leave without an entry in a mode

[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "pclk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "presetn"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "src_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "recon_*"
modes = ["shift"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "ec_*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "irq"
modes = ["shift"]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Scan, added after synthesis

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan, the chains are stitched by location after global placement, and the ECO's registers and the spare flops join the chain of their nearest neighbour"

[[allow]]
what = "latch"
names = ["*lockup*"]
reason = "lockup latches where a scan chain passes between the clk and pclk trees"

# Crossings between clk and pclk

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_hold.hold", "u_core_hold.hold", "u_clear_cdc.acknowledge", "u_clear_cdc.request", "u_config_cdc.acknowledge", "u_config_cdc.request", "u_status_cdc.acknowledge", "u_status_cdc.request", "u_core_status.error_flags"]
reason = "handshake requests and acknowledges, the peer-reset holds and the sticky error flags (the parity flag among them), each a level through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ctu_done_cdc.request", "u_ctu_done_cdc.acknowledge"]
reason = "the CTU-done request and its acknowledge, each a level through a two-flop synchronizer. The request changes again only once its acknowledge has returned, and completions meanwhile wait in the core domain and are sent together after it"

[[crossing]]
scheme = "qualified"
from = ["u_status_cdc.held_data", "u_config_cdc.held_data", "u_clear_cdc.held_data"]
to = ["u_status_cdc.receive_data", "u_config_cdc.receive_data", "u_clear_cdc.receive_data"]
reason = "words held stable by the sender while its request is pending, and loaded on the synchronized request"

# Inputs that the function does not read

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]"]
reason = "registers are decoded on apb_paddr[11:2], and bits 7 to 5 of SEARCH are undefined"

# Faults of the parity check, each in the patched copy, as in the ECO's
# configuration. The config run holds
# a marker that one lane alone reads for each of the eight lanes, the errors
# run a parity error in the cycle of a framing error, and the framing run two
# markers that only a cancelled read reaches. The runs' names stand as
# sign-off shortens them.

[[fault]]
name = "parity_lane_0_tied_low"
build = "make metal-src && python3 tests/faults/tie_parity_lane.py 0 --src build/metal/src"
fails = "bench:run/test=config,cases=parity,window_fill=1,window_faults=e15725_0080004,82d81e_0000080,c5e182_0002000,c0"

[[fault]]
name = "parity_lane_1_tied_low"
build = "make metal-src && python3 tests/faults/tie_parity_lane.py 1 --src build/metal/src"
fails = "bench:run/test=config,cases=parity,window_fill=1,window_faults=e15725_0080004,82d81e_0000080,c5e182_0002000,c0"

[[fault]]
name = "parity_lane_2_tied_low"
build = "make metal-src && python3 tests/faults/tie_parity_lane.py 2 --src build/metal/src"
fails = "bench:run/test=config,cases=parity,window_fill=1,window_faults=e15725_0080004,82d81e_0000080,c5e182_0002000,c0"

[[fault]]
name = "parity_lane_3_tied_low"
build = "make metal-src && python3 tests/faults/tie_parity_lane.py 3 --src build/metal/src"
fails = "bench:run/test=config,cases=parity,window_fill=1,window_faults=e15725_0080004,82d81e_0000080,c5e182_0002000,c0"

[[fault]]
name = "parity_lane_4_tied_low"
build = "make metal-src && python3 tests/faults/tie_parity_lane.py 4 --src build/metal/src"
fails = "bench:run/test=config,cases=parity,window_fill=1,window_faults=e15725_0080004,82d81e_0000080,c5e182_0002000,c0"

[[fault]]
name = "parity_lane_5_tied_low"
build = "make metal-src && python3 tests/faults/tie_parity_lane.py 5 --src build/metal/src"
fails = "bench:run/test=config,cases=parity,window_fill=1,window_faults=e15725_0080004,82d81e_0000080,c5e182_0002000,c0"

[[fault]]
name = "parity_lane_6_tied_low"
build = "make metal-src && python3 tests/faults/tie_parity_lane.py 6 --src build/metal/src"
fails = "bench:run/test=config,cases=parity,window_fill=1,window_faults=e15725_0080004,82d81e_0000080,c5e182_0002000,c0"

[[fault]]
name = "parity_lane_7_tied_low"
build = "make metal-src && python3 tests/faults/tie_parity_lane.py 7 --src build/metal/src"
fails = "bench:run/test=config,cases=parity,window_fill=1,window_faults=e15725_0080004,82d81e_0000080,c5e182_0002000,c0"

[[fault]]
name = "parity_dropped_beside_framing"
build = "make metal-src && python3 tests/faults/drop_parity_with_framing.py --src build/metal/src"
fails = "bench:run/test=errors,cases=parity,window_fill=1,window_faults=8cd0a4_0000001"

[[fault]]
name = "read_checked_follows_kill"
build = "make metal-src && python3 tests/faults/cancelled_unchecked.py read --src build/metal/src"
fails = "bench:run/test=framing,window_fill=1,cases=parity,window_faults=a5d69e_0000400,6bb0ac_0000400"

[[fault]]
name = "compare_checked_follows_valid"
build = "make metal-src && python3 tests/faults/cancelled_unchecked.py compare --src build/metal/src"
fails = "bench:run/test=framing,window_fill=1,cases=parity,window_faults=a5d69e_0000400,6bb0ac_0000400"

# Faults of the metal change, each removing one part of it from the copy

[[fault]]
name = "metal_parity_enable_dropped"
build = "make metal-src && python3 tests/faults/metal_enable_dropped.py"
fails = "bench:run/test=errors,cases=parity,window_fill=1,window_faults=8cd0a4_0000001"

[[fault]]
name = "metal_parity_status_dropped"
build = "make metal-src && python3 tests/faults/metal_status_dropped.py"
fails = "bench:run/test=errors,cases=parity,window_fill=1,window_faults=8cd0a4_0000001"

[[fault]]
name = "metal_parity_irq_term_dropped"
build = "make metal-src && python3 tests/faults/metal_irq_term_dropped.py"
fails = "bench:run/test=config,cases=parity,window_fill=1,window_faults=e15725_0080004,82d81e_0000080,c5e182_0002000,c0"

[[fault]]
name = "metal_revision_dropped"
build = "make metal-src && python3 tests/faults/metal_revision_dropped.py"
fails = "bench:run/test=workload"
