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
    ["M6", 0.5, 3.456],
    ["M6", 0.5, 6.528],
    ["M6", 0.5, 9.6],
    ["M6", 0.5, 12.672],
    ["M6", 0.5, 15.744],
    ["M6", 0.5, 18.816],
    ["M6", 0.5, 21.888],
    ["M6", 0.5, 24.96],
    ["M6", 0.5, 28.032],
    ["M6", 0.5, 31.104],
    ["M6", 0.5, 34.176],
    ["M6", 0.5, 37.248],
    ["M6", 0.5, 40.32],
    ["M6", 0.5, 43.392],
    ["M6", 0.5, 46.464],
    ["M6", 0.5, 49.536],
    ["M6", 0.5, 52.608],
    ["M6", 0.5, 55.68],
    ["M6", 0.5, 58.752],
    ["M6", 0.5, 61.824],
    ["M6", 0.5, 64.896],
    ["M6", 0.5, 67.968],
    ["M6", 0.5, 71.04],
    ["M6", 0.5, 74.112],
    ["M6", 0.5, 77.184],
    ["M6", 0.5, 80.256],
    ["M6", 0.5, 83.328],
    ["M6", 0.5, 86.4],
    ["M6", 0.5, 89.472],
    ["M6", 0.5, 92.544],
    ["M6", 0.5, 95.616],
    ["M6", 0.5, 98.688],
    ["M6", 0.5, 101.76],
    ["M6", 0.5, 104.832],
    ["M6", 0.5, 107.904],
    ["M6", 0.5, 110.976],
    ["M6", 0.5, 114.048],
    ["M6", 0.5, 117.12],
    ["M6", 0.5, 120.192],
    ["M6", 0.5, 123.264],
    ["M6", 0.5, 126.336],
    ["M6", 0.5, 129.408],
    ["M6", 0.5, 132.48],
    ["M6", 0.5, 135.552],
    ["M6", 0.5, 138.624],
    ["M6", 0.5, 141.696],
    ["M6", 0.5, 144.768],
    ["M6", 0.5, 147.84],
    ["M6", 0.5, 150.912],
    ["M6", 0.5, 153.984],
    ["M6", 0.5, 157.056],
    ["M6", 0.5, 160.128],
    ["M6", 0.5, 163.2],
    ["M6", 0.5, 166.272],
    ["M6", 0.5, 169.344],
    ["M6", 0.5, 172.416],
    ["M6", 0.5, 175.488],
    ["M6", 0.5, 178.56],
    ["M6", 0.5, 181.632],
    ["M6", 0.5, 184.704],
    ["M6", 0.5, 187.776],
    ["M6", 0.5, 190.848],
    ["M6", 130.828, 3.456],
    ["M6", 130.828, 6.528],
    ["M6", 130.828, 9.6],
    ["M6", 130.828, 12.672],
    ["M6", 130.828, 15.744],
    ["M6", 130.828, 18.816],
    ["M6", 130.828, 21.888],
    ["M6", 130.828, 24.96],
    ["M6", 130.828, 28.032],
    ["M6", 130.828, 31.104],
    ["M6", 130.828, 34.176],
    ["M6", 130.828, 37.248],
    ["M6", 130.828, 40.32],
    ["M6", 130.828, 43.392],
    ["M6", 130.828, 46.464],
    ["M6", 130.828, 49.536],
    ["M6", 130.828, 52.608],
    ["M6", 130.828, 55.68],
    ["M6", 130.828, 58.752],
    ["M6", 130.828, 61.824],
    ["M6", 130.828, 64.896],
    ["M6", 130.828, 67.968],
    ["M6", 130.828, 71.04],
    ["M6", 130.828, 74.112],
    ["M6", 130.828, 77.184],
    ["M6", 130.828, 80.256],
    ["M6", 130.828, 83.328],
    ["M6", 130.828, 86.4],
    ["M6", 130.828, 89.472],
    ["M6", 130.828, 92.544],
    ["M6", 130.828, 95.616],
    ["M6", 130.828, 98.688],
    ["M6", 130.828, 101.76],
    ["M6", 130.828, 104.832],
    ["M6", 130.828, 107.904],
    ["M6", 130.828, 110.976],
    ["M6", 130.828, 114.048],
    ["M6", 130.828, 117.12],
    ["M6", 130.828, 120.192],
    ["M6", 130.828, 123.264],
    ["M6", 130.828, 126.336],
    ["M6", 130.828, 129.408],
    ["M6", 130.828, 132.48],
    ["M6", 130.828, 135.552],
    ["M6", 130.828, 138.624],
    ["M6", 130.828, 141.696],
    ["M6", 130.828, 144.768],
    ["M6", 130.828, 147.84],
    ["M6", 130.828, 150.912],
    ["M6", 130.828, 153.984],
    ["M6", 130.828, 157.056],
    ["M6", 130.828, 160.128],
    ["M6", 130.828, 163.2],
    ["M6", 130.828, 166.272],
    ["M6", 130.828, 169.344],
    ["M6", 130.828, 172.416],
    ["M6", 130.828, 175.488],
    ["M6", 130.828, 178.56],
    ["M6", 130.828, 181.632],
    ["M6", 130.828, 184.704],
    ["M6", 130.828, 187.776],
    ["M6", 130.828, 190.848],
    ["M7", 3.84, 0.5],
    ["M7", 3.84, 193.9],
    ["M7", 8.832, 0.5],
    ["M7", 8.832, 193.9],
    ["M7", 13.824, 0.5],
    ["M7", 13.824, 193.9],
    ["M7", 18.816, 0.5],
    ["M7", 18.816, 193.9],
    ["M7", 23.808, 0.5],
    ["M7", 23.808, 193.9],
    ["M7", 28.8, 0.5],
    ["M7", 28.8, 193.9],
    ["M7", 33.792, 0.5],
    ["M7", 33.792, 193.9],
    ["M7", 38.784, 0.5],
    ["M7", 38.784, 193.9],
    ["M7", 43.776, 0.5],
    ["M7", 43.776, 193.9],
    ["M7", 48.768, 0.5],
    ["M7", 48.768, 193.9],
    ["M7", 53.76, 0.5],
    ["M7", 53.76, 193.9],
    ["M7", 58.752, 0.5],
    ["M7", 58.752, 193.9],
    ["M7", 63.744, 0.5],
    ["M7", 63.744, 193.9],
    ["M7", 68.736, 0.5],
    ["M7", 68.736, 193.9],
    ["M7", 73.728, 0.5],
    ["M7", 73.728, 193.9],
    ["M7", 78.72, 0.5],
    ["M7", 78.72, 193.9],
    ["M7", 83.712, 0.5],
    ["M7", 83.712, 193.9],
    ["M7", 88.704, 0.5],
    ["M7", 88.704, 193.9],
    ["M7", 93.696, 0.5],
    ["M7", 93.696, 193.9],
    ["M7", 98.688, 0.5],
    ["M7", 98.688, 193.9],
    ["M7", 103.68, 0.5],
    ["M7", 103.68, 193.9],
    ["M7", 108.672, 0.5],
    ["M7", 108.672, 193.9],
    ["M7", 113.664, 0.5],
    ["M7", 113.664, 193.9],
    ["M7", 118.656, 0.5],
    ["M7", 118.656, 193.9],
    ["M7", 123.648, 0.5],
    ["M7", 123.648, 193.9],
    ["M7", 128.64, 0.5],
    ["M7", 128.64, 193.9],
]
sources.VSS = [
    ["M6", 0.5, 3.072],
    ["M6", 0.5, 6.144],
    ["M6", 0.5, 9.216],
    ["M6", 0.5, 12.288],
    ["M6", 0.5, 15.36],
    ["M6", 0.5, 18.432],
    ["M6", 0.5, 21.504],
    ["M6", 0.5, 24.576],
    ["M6", 0.5, 27.648],
    ["M6", 0.5, 30.72],
    ["M6", 0.5, 33.792],
    ["M6", 0.5, 36.864],
    ["M6", 0.5, 39.936],
    ["M6", 0.5, 43.008],
    ["M6", 0.5, 46.08],
    ["M6", 0.5, 49.152],
    ["M6", 0.5, 52.224],
    ["M6", 0.5, 55.296],
    ["M6", 0.5, 58.368],
    ["M6", 0.5, 61.44],
    ["M6", 0.5, 64.512],
    ["M6", 0.5, 67.584],
    ["M6", 0.5, 70.656],
    ["M6", 0.5, 73.728],
    ["M6", 0.5, 76.8],
    ["M6", 0.5, 79.872],
    ["M6", 0.5, 82.944],
    ["M6", 0.5, 86.016],
    ["M6", 0.5, 89.088],
    ["M6", 0.5, 92.16],
    ["M6", 0.5, 95.232],
    ["M6", 0.5, 98.304],
    ["M6", 0.5, 101.376],
    ["M6", 0.5, 104.448],
    ["M6", 0.5, 107.52],
    ["M6", 0.5, 110.592],
    ["M6", 0.5, 113.664],
    ["M6", 0.5, 116.736],
    ["M6", 0.5, 119.808],
    ["M6", 0.5, 122.88],
    ["M6", 0.5, 125.952],
    ["M6", 0.5, 129.024],
    ["M6", 0.5, 132.096],
    ["M6", 0.5, 135.168],
    ["M6", 0.5, 138.24],
    ["M6", 0.5, 141.312],
    ["M6", 0.5, 144.384],
    ["M6", 0.5, 147.456],
    ["M6", 0.5, 150.528],
    ["M6", 0.5, 153.6],
    ["M6", 0.5, 156.672],
    ["M6", 0.5, 159.744],
    ["M6", 0.5, 162.816],
    ["M6", 0.5, 165.888],
    ["M6", 0.5, 168.96],
    ["M6", 0.5, 172.032],
    ["M6", 0.5, 175.104],
    ["M6", 0.5, 178.176],
    ["M6", 0.5, 181.248],
    ["M6", 0.5, 184.32],
    ["M6", 0.5, 187.392],
    ["M6", 0.5, 190.464],
    ["M6", 130.828, 3.072],
    ["M6", 130.828, 6.144],
    ["M6", 130.828, 9.216],
    ["M6", 130.828, 12.288],
    ["M6", 130.828, 15.36],
    ["M6", 130.828, 18.432],
    ["M6", 130.828, 21.504],
    ["M6", 130.828, 24.576],
    ["M6", 130.828, 27.648],
    ["M6", 130.828, 30.72],
    ["M6", 130.828, 33.792],
    ["M6", 130.828, 36.864],
    ["M6", 130.828, 39.936],
    ["M6", 130.828, 43.008],
    ["M6", 130.828, 46.08],
    ["M6", 130.828, 49.152],
    ["M6", 130.828, 52.224],
    ["M6", 130.828, 55.296],
    ["M6", 130.828, 58.368],
    ["M6", 130.828, 61.44],
    ["M6", 130.828, 64.512],
    ["M6", 130.828, 67.584],
    ["M6", 130.828, 70.656],
    ["M6", 130.828, 73.728],
    ["M6", 130.828, 76.8],
    ["M6", 130.828, 79.872],
    ["M6", 130.828, 82.944],
    ["M6", 130.828, 86.016],
    ["M6", 130.828, 89.088],
    ["M6", 130.828, 92.16],
    ["M6", 130.828, 95.232],
    ["M6", 130.828, 98.304],
    ["M6", 130.828, 101.376],
    ["M6", 130.828, 104.448],
    ["M6", 130.828, 107.52],
    ["M6", 130.828, 110.592],
    ["M6", 130.828, 113.664],
    ["M6", 130.828, 116.736],
    ["M6", 130.828, 119.808],
    ["M6", 130.828, 122.88],
    ["M6", 130.828, 125.952],
    ["M6", 130.828, 129.024],
    ["M6", 130.828, 132.096],
    ["M6", 130.828, 135.168],
    ["M6", 130.828, 138.24],
    ["M6", 130.828, 141.312],
    ["M6", 130.828, 144.384],
    ["M6", 130.828, 147.456],
    ["M6", 130.828, 150.528],
    ["M6", 130.828, 153.6],
    ["M6", 130.828, 156.672],
    ["M6", 130.828, 159.744],
    ["M6", 130.828, 162.816],
    ["M6", 130.828, 165.888],
    ["M6", 130.828, 168.96],
    ["M6", 130.828, 172.032],
    ["M6", 130.828, 175.104],
    ["M6", 130.828, 178.176],
    ["M6", 130.828, 181.248],
    ["M6", 130.828, 184.32],
    ["M6", 130.828, 187.392],
    ["M6", 130.828, 190.464],
    ["M7", 3.2, 0.5],
    ["M7", 3.2, 193.9],
    ["M7", 8.192, 0.5],
    ["M7", 8.192, 193.9],
    ["M7", 13.184, 0.5],
    ["M7", 13.184, 193.9],
    ["M7", 18.176, 0.5],
    ["M7", 18.176, 193.9],
    ["M7", 23.168, 0.5],
    ["M7", 23.168, 193.9],
    ["M7", 28.16, 0.5],
    ["M7", 28.16, 193.9],
    ["M7", 33.152, 0.5],
    ["M7", 33.152, 193.9],
    ["M7", 38.144, 0.5],
    ["M7", 38.144, 193.9],
    ["M7", 43.136, 0.5],
    ["M7", 43.136, 193.9],
    ["M7", 48.128, 0.5],
    ["M7", 48.128, 193.9],
    ["M7", 53.12, 0.5],
    ["M7", 53.12, 193.9],
    ["M7", 58.112, 0.5],
    ["M7", 58.112, 193.9],
    ["M7", 63.104, 0.5],
    ["M7", 63.104, 193.9],
    ["M7", 68.096, 0.5],
    ["M7", 68.096, 193.9],
    ["M7", 73.088, 0.5],
    ["M7", 73.088, 193.9],
    ["M7", 78.08, 0.5],
    ["M7", 78.08, 193.9],
    ["M7", 83.072, 0.5],
    ["M7", 83.072, 193.9],
    ["M7", 88.064, 0.5],
    ["M7", 88.064, 193.9],
    ["M7", 93.056, 0.5],
    ["M7", 93.056, 193.9],
    ["M7", 98.048, 0.5],
    ["M7", 98.048, 193.9],
    ["M7", 103.04, 0.5],
    ["M7", 103.04, 193.9],
    ["M7", 108.032, 0.5],
    ["M7", 108.032, 193.9],
    ["M7", 113.024, 0.5],
    ["M7", 113.024, 193.9],
    ["M7", 118.016, 0.5],
    ["M7", 118.016, 193.9],
    ["M7", 123.008, 0.5],
    ["M7", 123.008, 193.9],
    ["M7", 128.0, 0.5],
    ["M7", 128.0, 193.9],
]
