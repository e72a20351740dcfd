# Sign-off configuration of the bridge
include = "signoff/ilkn_bridge.limits.toml"
design = "design.json"
patience = 4

[vars]
build = "build"

[files]
synth = "$build/synth/ilkn_bridge.v"
def = "$build/flow/6_final.def"
gds = "$build/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["sim/fakeram7_256x256.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained by the layout flow"

# Scan ports in functional mode carry no data, and get half a core period
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# Scan shift: every port is timed against scan_clk at half its period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [2.5, 2.5]
output_ns = [2.5, 2.5]

# The reset pins also clear the dividers and the release registers of the
# divided domains, which stand still until the first divided edge
[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_half_n", "rst_port_n"]
modes = ["shift"]
reason = "reset pins are held inactive through scan shift"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_half_n", "rst_port_n"]
modes = ["func"]
reason = "reset pins, asserted asynchronously and released through a synchronizer in each domain"

# AXI bits that the interface leaves unused
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers OKAY or SLVERR only, so bit 0 of each response is always 0"

[[allow]]
what = "unread_input"
names = ["s_axi_awprot", "s_axi_arprot", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "the protection bits are ignored and every register is a word, as the interface states"
