# Hawfinch-SME sign-off configuration, following the implementation
include = ["signoff/hawfinch.limits.toml", "signoff/hawfinch_feeds.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/synth/hawfinch.v"
def = "build/final/hawfinch.def"
gds = "build/final/hawfinch.gds"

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
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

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
reason = "scan flops are swapped in after the floorplan and the chains are stitched by location after global placement"

[[allow]]
what = "latch"
names = ["*lockup*"]
reason = "lockup latches where a scan chain passes between the clk and pclk trees"

# Crossings between clk and pclk

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_hold.hold", "u_core_hold.hold", "u_clear_cdc.acknowledge", "u_clear_cdc.request", "u_config_cdc.acknowledge", "u_config_cdc.request", "u_status_cdc.acknowledge", "u_status_cdc.request", "u_core_status.error_flags"]
reason = "handshake requests and acknowledges, the peer-reset holds and the sticky error flags, each a level through a two-flop synchronizer"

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
