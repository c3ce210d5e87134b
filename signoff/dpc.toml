include = "signoff/dpc.limits.toml"
design = "design.json"

# The slack run between layouts names an earlier stage with -D layout=STAGE.
[vars]
layout = "final"

[files]
synth = "build/dpc/synth/dpc.v"
def = "build/dpc/$layout.def"
gds = "build/dpc/final.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/dpc.sdc"]
vars = { DPC_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/dpc.sdc"]
vars = { DPC_MODE = "shift" }

# MACROS

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_256x34"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_256x34.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x34.lib" }
model = ["tb/models/fakeram7_256x34.sv"]

[platform]
lef = [
    "build/tech/asap7_7m.lef",
    "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
]

# SCAN

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan, and the chains are stitched after global placement"

# STRUCTURE

[[allow]]
what = "unread_input"
names = ["st0_req_desc[56]", "st0_req_desc[57]", "st0_req_desc[58]", "st0_req_desc[59]", "st0_req_desc[60]", "st0_req_desc[61]", "st0_req_desc[62]", "st0_req_desc[63]", "st1_req_desc[56]", "st1_req_desc[57]", "st1_req_desc[58]", "st1_req_desc[59]", "st1_req_desc[60]", "st1_req_desc[61]", "st1_req_desc[62]", "st1_req_desc[63]", "st2_req_desc[56]", "st2_req_desc[57]", "st2_req_desc[58]", "st2_req_desc[59]", "st2_req_desc[60]", "st2_req_desc[61]", "st2_req_desc[62]", "st2_req_desc[63]", "st3_req_desc[56]", "st3_req_desc[57]", "st3_req_desc[58]", "st3_req_desc[59]", "st3_req_desc[60]", "st3_req_desc[61]", "st3_req_desc[62]", "st3_req_desc[63]"]
reason = "bits 63:56 of the request descriptor are reserved and ignored by the specification"

# CROSSINGS

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_core.stage1"]
modes = ["func"]
reason = "the core reset pin is asserted asynchronously and synchronized to clk by two flops"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_rst_ring.stage1"]
modes = ["func"]
reason = "the ring reset pin is asserted asynchronously and synchronized to ring_clk by two flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.cross_req", "u_ring.cross_ack"]
reason = "request and acknowledge levels of the four-phase handshake between the ring node and the core registers"

[[crossing]]
scheme = "qualified"
from = ["u_ring.cross_addr", "u_ring.cross_write", "u_ring.cross_wdata", "u_ring.cross_rdata", "u_ring.cross_status"]
reason = "held stable by the sending side while its handshake level is high, and loaded only after the receiving side has synchronized that level"

# POWER

# The switch reaches the block only at its edges: the feed points are the supply pins at the strap ends,
# as scripts/power_sources.py prints them from the grid.
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
sources.VDD = [
    ["M6", 0.5, 3.712],
    ["M6", 0.5, 9.024],
    ["M6", 0.5, 14.336],
    ["M6", 0.5, 19.648],
    ["M6", 0.5, 24.96],
    ["M6", 0.5, 30.272],
    ["M6", 0.5, 35.584],
    ["M6", 0.5, 40.896],
    ["M6", 0.5, 46.208],
    ["M6", 0.5, 50.816],
    ["M6", 0.5, 54.656],
    ["M6", 0.5, 58.496],
    ["M6", 0.5, 62.336],
    ["M6", 0.5, 66.176],
    ["M6", 0.5, 70.016],
    ["M6", 0.5, 73.856],
    ["M6", 0.5, 77.696],
    ["M6", 0.5, 81.536],
    ["M6", 0.5, 85.376],
    ["M6", 0.5, 89.216],
    ["M6", 0.5, 93.056],
    ["M6", 0.5, 96.896],
    ["M6", 0.5, 100.736],
    ["M6", 0.5, 104.576],
    ["M6", 0.5, 108.416],
    ["M6", 0.5, 112.256],
    ["M6", 0.5, 116.096],
    ["M6", 0.5, 119.936],
    ["M6", 0.5, 123.776],
    ["M6", 0.5, 127.616],
    ["M6", 0.5, 131.456],
    ["M6", 0.5, 135.296],
    ["M6", 0.5, 139.136],
    ["M6", 0.5, 142.976],
    ["M6", 0.5, 147.584],
    ["M6", 0.5, 152.896],
    ["M6", 0.5, 158.208],
    ["M6", 0.5, 163.52],
    ["M6", 0.5, 168.832],
    ["M6", 0.5, 174.144],
    ["M6", 0.5, 179.456],
    ["M6", 0.5, 184.768],
    ["M6", 0.5, 190.08],
    ["M6", 129.964, 3.712],
    ["M6", 129.964, 9.024],
    ["M6", 129.964, 14.336],
    ["M6", 129.964, 19.648],
    ["M6", 129.964, 24.96],
    ["M6", 129.964, 30.272],
    ["M6", 129.964, 35.584],
    ["M6", 129.964, 40.896],
    ["M6", 129.964, 46.208],
    ["M6", 129.964, 50.816],
    ["M6", 129.964, 54.656],
    ["M6", 129.964, 58.496],
    ["M6", 129.964, 62.336],
    ["M6", 129.964, 66.176],
    ["M6", 129.964, 70.016],
    ["M6", 129.964, 73.856],
    ["M6", 129.964, 77.696],
    ["M6", 129.964, 81.536],
    ["M6", 129.964, 85.376],
    ["M6", 129.964, 89.216],
    ["M6", 129.964, 93.056],
    ["M6", 129.964, 96.896],
    ["M6", 129.964, 100.736],
    ["M6", 129.964, 104.576],
    ["M6", 129.964, 108.416],
    ["M6", 129.964, 112.256],
    ["M6", 129.964, 116.096],
    ["M6", 129.964, 119.936],
    ["M6", 129.964, 123.776],
    ["M6", 129.964, 127.616],
    ["M6", 129.964, 131.456],
    ["M6", 129.964, 135.296],
    ["M6", 129.964, 139.136],
    ["M6", 129.964, 142.976],
    ["M6", 129.964, 147.584],
    ["M6", 129.964, 152.896],
    ["M6", 129.964, 158.208],
    ["M6", 129.964, 163.52],
    ["M6", 129.964, 168.832],
    ["M6", 129.964, 174.144],
    ["M6", 129.964, 179.456],
    ["M6", 129.964, 184.768],
    ["M6", 129.964, 190.08],
    ["M7", 3.84, 0.5],
    ["M7", 3.84, 193.9],
    ["M7", 9.152, 0.5],
    ["M7", 9.152, 193.9],
    ["M7", 14.464, 0.5],
    ["M7", 14.464, 193.9],
    ["M7", 19.776, 0.5],
    ["M7", 19.776, 193.9],
    ["M7", 25.088, 0.5],
    ["M7", 25.088, 193.9],
    ["M7", 30.4, 0.5],
    ["M7", 30.4, 193.9],
    ["M7", 35.008, 0.5],
    ["M7", 35.008, 193.9],
    ["M7", 38.848, 0.5],
    ["M7", 38.848, 193.9],
    ["M7", 42.688, 0.5],
    ["M7", 42.688, 193.9],
    ["M7", 46.528, 0.5],
    ["M7", 46.528, 193.9],
    ["M7", 50.368, 0.5],
    ["M7", 50.368, 193.9],
    ["M7", 54.208, 0.5],
    ["M7", 54.208, 193.9],
    ["M7", 58.048, 0.5],
    ["M7", 58.048, 193.9],
    ["M7", 61.888, 0.5],
    ["M7", 61.888, 193.9],
    ["M7", 65.728, 0.5],
    ["M7", 65.728, 193.9],
    ["M7", 69.568, 0.5],
    ["M7", 69.568, 193.9],
    ["M7", 73.408, 0.5],
    ["M7", 73.408, 193.9],
    ["M7", 77.248, 0.5],
    ["M7", 77.248, 193.9],
    ["M7", 81.088, 0.5],
    ["M7", 81.088, 193.9],
    ["M7", 84.928, 0.5],
    ["M7", 84.928, 193.9],
    ["M7", 88.768, 0.5],
    ["M7", 88.768, 193.9],
    ["M7", 92.608, 0.5],
    ["M7", 92.608, 193.9],
    ["M7", 96.448, 0.5],
    ["M7", 96.448, 193.9],
    ["M7", 100.288, 0.5],
    ["M7", 100.288, 193.9],
    ["M7", 104.128, 0.5],
    ["M7", 104.128, 193.9],
    ["M7", 108.736, 0.5],
    ["M7", 108.736, 193.9],
    ["M7", 114.048, 0.5],
    ["M7", 114.048, 193.9],
    ["M7", 119.36, 0.5],
    ["M7", 119.36, 193.9],
    ["M7", 124.672, 0.5],
    ["M7", 124.672, 193.9],
]
sources.VSS = [
    ["M6", 0.5, 3.072],
    ["M6", 0.5, 8.384],
    ["M6", 0.5, 13.696],
    ["M6", 0.5, 19.008],
    ["M6", 0.5, 24.32],
    ["M6", 0.5, 29.632],
    ["M6", 0.5, 34.944],
    ["M6", 0.5, 40.256],
    ["M6", 0.5, 45.568],
    ["M6", 0.5, 50.176],
    ["M6", 0.5, 54.016],
    ["M6", 0.5, 57.856],
    ["M6", 0.5, 61.696],
    ["M6", 0.5, 65.536],
    ["M6", 0.5, 69.376],
    ["M6", 0.5, 73.216],
    ["M6", 0.5, 77.056],
    ["M6", 0.5, 80.896],
    ["M6", 0.5, 84.736],
    ["M6", 0.5, 88.576],
    ["M6", 0.5, 92.416],
    ["M6", 0.5, 96.256],
    ["M6", 0.5, 100.096],
    ["M6", 0.5, 103.936],
    ["M6", 0.5, 107.776],
    ["M6", 0.5, 111.616],
    ["M6", 0.5, 115.456],
    ["M6", 0.5, 119.296],
    ["M6", 0.5, 123.136],
    ["M6", 0.5, 126.976],
    ["M6", 0.5, 130.816],
    ["M6", 0.5, 134.656],
    ["M6", 0.5, 138.496],
    ["M6", 0.5, 142.336],
    ["M6", 0.5, 146.944],
    ["M6", 0.5, 152.256],
    ["M6", 0.5, 157.568],
    ["M6", 0.5, 162.88],
    ["M6", 0.5, 168.192],
    ["M6", 0.5, 173.504],
    ["M6", 0.5, 178.816],
    ["M6", 0.5, 184.128],
    ["M6", 0.5, 189.44],
    ["M6", 129.964, 3.072],
    ["M6", 129.964, 8.384],
    ["M6", 129.964, 13.696],
    ["M6", 129.964, 19.008],
    ["M6", 129.964, 24.32],
    ["M6", 129.964, 29.632],
    ["M6", 129.964, 34.944],
    ["M6", 129.964, 40.256],
    ["M6", 129.964, 45.568],
    ["M6", 129.964, 50.176],
    ["M6", 129.964, 54.016],
    ["M6", 129.964, 57.856],
    ["M6", 129.964, 61.696],
    ["M6", 129.964, 65.536],
    ["M6", 129.964, 69.376],
    ["M6", 129.964, 73.216],
    ["M6", 129.964, 77.056],
    ["M6", 129.964, 80.896],
    ["M6", 129.964, 84.736],
    ["M6", 129.964, 88.576],
    ["M6", 129.964, 92.416],
    ["M6", 129.964, 96.256],
    ["M6", 129.964, 100.096],
    ["M6", 129.964, 103.936],
    ["M6", 129.964, 107.776],
    ["M6", 129.964, 111.616],
    ["M6", 129.964, 115.456],
    ["M6", 129.964, 119.296],
    ["M6", 129.964, 123.136],
    ["M6", 129.964, 126.976],
    ["M6", 129.964, 130.816],
    ["M6", 129.964, 134.656],
    ["M6", 129.964, 138.496],
    ["M6", 129.964, 142.336],
    ["M6", 129.964, 146.944],
    ["M6", 129.964, 152.256],
    ["M6", 129.964, 157.568],
    ["M6", 129.964, 162.88],
    ["M6", 129.964, 168.192],
    ["M6", 129.964, 173.504],
    ["M6", 129.964, 178.816],
    ["M6", 129.964, 184.128],
    ["M6", 129.964, 189.44],
    ["M7", 3.2, 0.5],
    ["M7", 3.2, 193.9],
    ["M7", 8.512, 0.5],
    ["M7", 8.512, 193.9],
    ["M7", 13.824, 0.5],
    ["M7", 13.824, 193.9],
    ["M7", 19.136, 0.5],
    ["M7", 19.136, 193.9],
    ["M7", 24.448, 0.5],
    ["M7", 24.448, 193.9],
    ["M7", 29.76, 0.5],
    ["M7", 29.76, 193.9],
    ["M7", 34.368, 0.5],
    ["M7", 34.368, 193.9],
    ["M7", 38.208, 0.5],
    ["M7", 38.208, 193.9],
    ["M7", 42.048, 0.5],
    ["M7", 42.048, 193.9],
    ["M7", 45.888, 0.5],
    ["M7", 45.888, 193.9],
    ["M7", 49.728, 0.5],
    ["M7", 49.728, 193.9],
    ["M7", 53.568, 0.5],
    ["M7", 53.568, 193.9],
    ["M7", 57.408, 0.5],
    ["M7", 57.408, 193.9],
    ["M7", 61.248, 0.5],
    ["M7", 61.248, 193.9],
    ["M7", 65.088, 0.5],
    ["M7", 65.088, 193.9],
    ["M7", 68.928, 0.5],
    ["M7", 68.928, 193.9],
    ["M7", 72.768, 0.5],
    ["M7", 72.768, 193.9],
    ["M7", 76.608, 0.5],
    ["M7", 76.608, 193.9],
    ["M7", 80.448, 0.5],
    ["M7", 80.448, 193.9],
    ["M7", 84.288, 0.5],
    ["M7", 84.288, 193.9],
    ["M7", 88.128, 0.5],
    ["M7", 88.128, 193.9],
    ["M7", 91.968, 0.5],
    ["M7", 91.968, 193.9],
    ["M7", 95.808, 0.5],
    ["M7", 95.808, 193.9],
    ["M7", 99.648, 0.5],
    ["M7", 99.648, 193.9],
    ["M7", 103.488, 0.5],
    ["M7", 103.488, 193.9],
    ["M7", 108.096, 0.5],
    ["M7", 108.096, 193.9],
    ["M7", 113.408, 0.5],
    ["M7", 113.408, 193.9],
    ["M7", 118.72, 0.5],
    ["M7", 118.72, 193.9],
    ["M7", 124.032, 0.5],
    ["M7", 124.032, 193.9],
]
