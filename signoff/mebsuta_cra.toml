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

# The flow's KLayout deck does not measure the design rule manual's tip rules
# on M2, M3, M8 and M9 (gaps at short edges); this own deck does, in the
# windows that drc reads (short_edge_gaps.drc says which rules and why). The
# own check short-edge-gaps of make signoff runs it over the whole die.
[decks]
own = ["scripts/short_edge_gaps.drc"]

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

# Completion entry bits that the interface fixes at zero: the status's upper
# bit (status is 0 or 1), bit 15 between the chunk and byte counts, and the
# reserved bits 127:32 (Mebsuta-CRA interface, Completion port).
[[allow]]
what = "constant_output"
names = [
    "cpl_data[7]", "cpl_data[15]", "cpl_data[32]", "cpl_data[33]", "cpl_data[34]",
    "cpl_data[35]", "cpl_data[36]", "cpl_data[37]", "cpl_data[38]", "cpl_data[39]",
    "cpl_data[40]", "cpl_data[41]", "cpl_data[42]", "cpl_data[43]", "cpl_data[44]",
    "cpl_data[45]", "cpl_data[46]", "cpl_data[47]", "cpl_data[48]", "cpl_data[49]",
    "cpl_data[50]", "cpl_data[51]", "cpl_data[52]", "cpl_data[53]", "cpl_data[54]",
    "cpl_data[55]", "cpl_data[56]", "cpl_data[57]", "cpl_data[58]", "cpl_data[59]",
    "cpl_data[60]", "cpl_data[61]", "cpl_data[62]", "cpl_data[63]", "cpl_data[64]",
    "cpl_data[65]", "cpl_data[66]", "cpl_data[67]", "cpl_data[68]", "cpl_data[69]",
    "cpl_data[70]", "cpl_data[71]", "cpl_data[72]", "cpl_data[73]", "cpl_data[74]",
    "cpl_data[75]", "cpl_data[76]", "cpl_data[77]", "cpl_data[78]", "cpl_data[79]",
    "cpl_data[80]", "cpl_data[81]", "cpl_data[82]", "cpl_data[83]", "cpl_data[84]",
    "cpl_data[85]", "cpl_data[86]", "cpl_data[87]", "cpl_data[88]", "cpl_data[89]",
    "cpl_data[90]", "cpl_data[91]", "cpl_data[92]", "cpl_data[93]", "cpl_data[94]",
    "cpl_data[95]", "cpl_data[96]", "cpl_data[97]", "cpl_data[98]", "cpl_data[99]",
    "cpl_data[100]", "cpl_data[101]", "cpl_data[102]", "cpl_data[103]", "cpl_data[104]",
    "cpl_data[105]", "cpl_data[106]", "cpl_data[107]", "cpl_data[108]", "cpl_data[109]",
    "cpl_data[110]", "cpl_data[111]", "cpl_data[112]", "cpl_data[113]", "cpl_data[114]",
    "cpl_data[115]", "cpl_data[116]", "cpl_data[117]", "cpl_data[118]", "cpl_data[119]",
    "cpl_data[120]", "cpl_data[121]", "cpl_data[122]", "cpl_data[123]", "cpl_data[124]",
    "cpl_data[125]", "cpl_data[126]", "cpl_data[127]"
]
reason = "the completion entry's reserved and unused bits are zero by the interface"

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

# The ring chain ends on a clk_ring flop, whose output leaves on scan_out[23].
# In func mode the port carries no data, and the tester reads it only in
# shift, where every flop runs on the scan clock. The entry comes before the
# qualified ring data, since the chain can end on a ring data flop
# (ring_request_data in flow-6e3c803).
[[crossing]]
scheme = "other"
from = ["u_ring_node.*"]
to = ["scan_out"]
modes = ["func"]
reason = "the last flop of the clk_ring scan chain drives scan_out[23], which is read only in shift mode"

[[crossing]]
scheme = "qualified"
from = ["*ring_request_op", "*ring_request_address", "*ring_request_data", "*ring_response_data", "*ring_response_error"]
reason = "request and response data held while the synchronized strobe that selects them is high, and cleared by no reset of either domain"

