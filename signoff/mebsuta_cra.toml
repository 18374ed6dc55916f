# Mebsuta-CRA sign-off: the flow's outputs, modes, macros and crossings
include = "signoff/mebsuta_cra.limits.toml"
design = "design.json"
# About 90,000 cells after layout: each tool gets four times its usual time.
patience = 4

# flow_work names another flow folder for a trial: -D flow_work=build/flow_trial
[vars]
flow_work = "build/flow"

[files]
synth = "$flow_work/results/asap7/mebsuta_cra/base/1_2_yosys.v"
odb = "$flow_work/results/asap7/mebsuta_cra/base/6_final.odb"
gds = "$flow_work/results/asap7/mebsuta_cra/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Ports the specification gives no budget: the reset and clock drivers, the
# scan ports in func, and every port in shift, where the tester drives and
# samples them with the scan clock.
[[timing.port]]
name = ["clk_*", "rst_*"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# SRAMs: the kit's abstracts and typical-only Liberty, and our own models
[[macro]]
name = "fakeram_256x128"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x28"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x28.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x28.lib"
model = ["macros/fakeram7_64x28.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the flops for scan flops and stitches the 24 chains after placement, and scan_en is 0 in func"

# Resets: each raw reset enters only the first stage of its own two-flop synchronizer.
[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "rst_ring_n"]
modes = ["func"]
reason = "asynchronous reset ports, synchronized for assertion and release on clk_core and clk_ring"

# Ring handshake: the request and the acknowledge are synchronized, and the
# data on each side is held from before its strobe until the strobe falls.
[[crossing]]
scheme = "synchroniser"
from = ["*ring_request", "*ring_acknowledge"]
reason = "four-phase request and acknowledge between clk_ring and clk_core"

[[crossing]]
scheme = "qualified"
from = ["*ring_request_op", "*ring_request_address", "*ring_request_data", "*ring_response_data", "*ring_response_error"]
reason = "request and response data held while the synchronized strobe that selects them is high"
