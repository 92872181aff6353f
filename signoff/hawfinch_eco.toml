# Hawfinch-SME sign-off configuration of the window parity ECO
include = ["signoff/hawfinch.limits.toml", "signoff/hawfinch_feeds.toml"]
design = "build/parity/src/design.json"
patience = 3

[files]
synth = "build/parity/synth/hawfinch.v"
def = "build/parity/final/hawfinch.def"
gds = "build/parity/final/hawfinch.gds"

# Layout kept from the closed design

[frozen]
start = "build/final/hawfinch.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = [
    # Gates and ties of the replaced cones, swept once they drove nothing
    "_46624_",
    "_46626_",
    "_46627_",
    "_46629_",
    "_50391_",
    "_50642_",
    "_50643_",
    "_50644_",
    "_50665_",
    "_50669_",
    "_50670_",
    "_50671_",
    "u_engine.u_window.u_window_bank_3.u_macro_7418",
    "u_engine.u_window.u_window_bank_3.u_macro_7419",
    "u_engine.u_window.u_window_bank_3.u_macro_7420",
    "u_engine.u_window.u_window_bank_3.u_macro_7421",
    "u_engine.u_window.u_window_bank_5.u_macro_7451",
    "u_engine.u_window.u_window_bank_5.u_macro_7453",
    "u_engine.u_window.u_window_bank_5.u_macro_7455",
    "u_engine.u_window.u_window_bank_5.u_macro_7457",
    "u_engine.u_window.u_window_bank_1.u_macro_7482",
    "u_engine.u_window.u_window_bank_1.u_macro_7483",
    "u_engine.u_window.u_window_bank_1.u_macro_7484",
    "u_engine.u_window.u_window_bank_1.u_macro_7485",
    "u_engine.u_window.u_window_bank_7.u_macro_7514",
    "u_engine.u_window.u_window_bank_7.u_macro_7515",
    "u_engine.u_window.u_window_bank_7.u_macro_7516",
    "u_engine.u_window.u_window_bank_7.u_macro_7517",
    "u_engine.u_window.u_window_bank_2.u_macro_7589",
    "u_engine.u_window.u_window_bank_2.u_macro_7591",
    "u_engine.u_window.u_window_bank_2.u_macro_7593",
    "u_engine.u_window.u_window_bank_2.u_macro_7595",
    "u_engine.u_window.u_window_bank_4.u_macro_7645",
    "u_engine.u_window.u_window_bank_4.u_macro_7647",
    "u_engine.u_window.u_window_bank_4.u_macro_7649",
    "u_engine.u_window.u_window_bank_4.u_macro_7651",
    "u_engine.u_window.u_window_bank_0.u_macro_7676",
    "u_engine.u_window.u_window_bank_0.u_macro_7677",
    "u_engine.u_window.u_window_bank_0.u_macro_7678",
    "u_engine.u_window.u_window_bank_0.u_macro_7679",
    "u_engine.u_window.u_window_bank_6.u_macro_7708",
    "u_engine.u_window.u_window_bank_6.u_macro_7709",
    "u_engine.u_window.u_window_bank_6.u_macro_7710",
    "u_engine.u_window.u_window_bank_6.u_macro_7711",
]
reason = "the ECO adds cells in free sites and removes only the gates and ties that the changed endpoints no longer read"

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
model = ["build/parity/src/sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/parity/src/sim/fakeregfile_128x64.sv"]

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
reason = "scan flops are swapped in after the floorplan, the chains are stitched by location after global placement, and the ECO's registers join the chain of their nearest neighbour"

[[allow]]
what = "latch"
names = ["*lockup*"]
reason = "lockup latches where a scan chain passes between the clk and pclk trees"

# Crossings between clk and pclk

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_hold.hold", "u_core_hold.hold", "u_clear_cdc.acknowledge", "u_clear_cdc.request", "u_config_cdc.acknowledge", "u_config_cdc.request", "u_status_cdc.acknowledge", "u_status_cdc.request", "u_core_status.error_flags", "u_ctu_done_cdc.toggle"]
reason = "handshake requests and acknowledges, the peer-reset holds, the sticky error flags (the parity flag among them) and the CTU-done toggle, each a level through a two-flop synchronizer"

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
