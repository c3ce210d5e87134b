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
    ["M6", 0.5, 10.112],
    ["M6", 0.5, 16.512],
    ["M6", 0.5, 22.912],
    ["M6", 0.5, 29.312],
    ["M6", 0.5, 35.712],
    ["M6", 0.5, 42.112],
    ["M6", 0.5, 47.808],
    ["M6", 0.5, 51.328],
    ["M6", 0.5, 54.848],
    ["M6", 0.5, 58.368],
    ["M6", 0.5, 61.888],
    ["M6", 0.5, 65.408],
    ["M6", 0.5, 68.928],
    ["M6", 0.5, 72.448],
    ["M6", 0.5, 75.968],
    ["M6", 0.5, 79.488],
    ["M6", 0.5, 83.008],
    ["M6", 0.5, 86.528],
    ["M6", 0.5, 90.048],
    ["M6", 0.5, 93.568],
    ["M6", 0.5, 97.088],
    ["M6", 0.5, 100.608],
    ["M6", 0.5, 104.128],
    ["M6", 0.5, 107.648],
    ["M6", 0.5, 111.168],
    ["M6", 0.5, 114.688],
    ["M6", 0.5, 118.208],
    ["M6", 0.5, 121.728],
    ["M6", 0.5, 125.248],
    ["M6", 0.5, 128.768],
    ["M6", 0.5, 132.288],
    ["M6", 0.5, 135.808],
    ["M6", 0.5, 139.328],
    ["M6", 0.5, 142.848],
    ["M6", 0.5, 146.368],
    ["M6", 0.5, 149.824],
    ["M6", 0.5, 156.224],
    ["M6", 0.5, 162.624],
    ["M6", 0.5, 169.024],
    ["M6", 0.5, 175.424],
    ["M6", 0.5, 181.824],
    ["M6", 0.5, 188.224],
    ["M6", 129.964, 3.712],
    ["M6", 129.964, 10.112],
    ["M6", 129.964, 16.512],
    ["M6", 129.964, 22.912],
    ["M6", 129.964, 29.312],
    ["M6", 129.964, 35.712],
    ["M6", 129.964, 42.112],
    ["M6", 129.964, 47.808],
    ["M6", 129.964, 51.328],
    ["M6", 129.964, 54.848],
    ["M6", 129.964, 58.368],
    ["M6", 129.964, 61.888],
    ["M6", 129.964, 65.408],
    ["M6", 129.964, 68.928],
    ["M6", 129.964, 72.448],
    ["M6", 129.964, 75.968],
    ["M6", 129.964, 79.488],
    ["M6", 129.964, 83.008],
    ["M6", 129.964, 86.528],
    ["M6", 129.964, 90.048],
    ["M6", 129.964, 93.568],
    ["M6", 129.964, 97.088],
    ["M6", 129.964, 100.608],
    ["M6", 129.964, 104.128],
    ["M6", 129.964, 107.648],
    ["M6", 129.964, 111.168],
    ["M6", 129.964, 114.688],
    ["M6", 129.964, 118.208],
    ["M6", 129.964, 121.728],
    ["M6", 129.964, 125.248],
    ["M6", 129.964, 128.768],
    ["M6", 129.964, 132.288],
    ["M6", 129.964, 135.808],
    ["M6", 129.964, 139.328],
    ["M6", 129.964, 142.848],
    ["M6", 129.964, 146.368],
    ["M6", 129.964, 149.824],
    ["M6", 129.964, 156.224],
    ["M6", 129.964, 162.624],
    ["M6", 129.964, 169.024],
    ["M6", 129.964, 175.424],
    ["M6", 129.964, 181.824],
    ["M6", 129.964, 188.224],
    ["M7", 3.84, 0.5],
    ["M7", 3.84, 193.9],
    ["M7", 10.24, 0.5],
    ["M7", 10.24, 193.9],
    ["M7", 16.64, 0.5],
    ["M7", 16.64, 193.9],
    ["M7", 23.04, 0.5],
    ["M7", 23.04, 193.9],
    ["M7", 29.44, 0.5],
    ["M7", 29.44, 193.9],
    ["M7", 34.816, 0.5],
    ["M7", 34.816, 193.9],
    ["M7", 38.016, 0.5],
    ["M7", 38.016, 193.9],
    ["M7", 41.216, 0.5],
    ["M7", 41.216, 193.9],
    ["M7", 44.416, 0.5],
    ["M7", 44.416, 193.9],
    ["M7", 47.616, 0.5],
    ["M7", 47.616, 193.9],
    ["M7", 50.816, 0.5],
    ["M7", 50.816, 193.9],
    ["M7", 54.016, 0.5],
    ["M7", 54.016, 193.9],
    ["M7", 57.216, 0.5],
    ["M7", 57.216, 193.9],
    ["M7", 60.416, 0.5],
    ["M7", 60.416, 193.9],
    ["M7", 63.616, 0.5],
    ["M7", 63.616, 193.9],
    ["M7", 66.816, 0.5],
    ["M7", 66.816, 193.9],
    ["M7", 70.016, 0.5],
    ["M7", 70.016, 193.9],
    ["M7", 73.216, 0.5],
    ["M7", 73.216, 193.9],
    ["M7", 76.416, 0.5],
    ["M7", 76.416, 193.9],
    ["M7", 79.616, 0.5],
    ["M7", 79.616, 193.9],
    ["M7", 82.816, 0.5],
    ["M7", 82.816, 193.9],
    ["M7", 86.016, 0.5],
    ["M7", 86.016, 193.9],
    ["M7", 89.216, 0.5],
    ["M7", 89.216, 193.9],
    ["M7", 92.416, 0.5],
    ["M7", 92.416, 193.9],
    ["M7", 95.616, 0.5],
    ["M7", 95.616, 193.9],
    ["M7", 101.312, 0.5],
    ["M7", 101.312, 193.9],
    ["M7", 108.352, 0.5],
    ["M7", 108.352, 193.9],
    ["M7", 115.392, 0.5],
    ["M7", 115.392, 193.9],
    ["M7", 122.432, 0.5],
    ["M7", 122.432, 193.9],
]
sources.VSS = [
    ["M6", 0.5, 3.072],
    ["M6", 0.5, 9.472],
    ["M6", 0.5, 15.872],
    ["M6", 0.5, 22.272],
    ["M6", 0.5, 28.672],
    ["M6", 0.5, 35.072],
    ["M6", 0.5, 41.472],
    ["M6", 0.5, 47.168],
    ["M6", 0.5, 50.688],
    ["M6", 0.5, 54.208],
    ["M6", 0.5, 57.728],
    ["M6", 0.5, 61.248],
    ["M6", 0.5, 64.768],
    ["M6", 0.5, 68.288],
    ["M6", 0.5, 71.808],
    ["M6", 0.5, 75.328],
    ["M6", 0.5, 78.848],
    ["M6", 0.5, 82.368],
    ["M6", 0.5, 85.888],
    ["M6", 0.5, 89.408],
    ["M6", 0.5, 92.928],
    ["M6", 0.5, 96.448],
    ["M6", 0.5, 99.968],
    ["M6", 0.5, 103.488],
    ["M6", 0.5, 107.008],
    ["M6", 0.5, 110.528],
    ["M6", 0.5, 114.048],
    ["M6", 0.5, 117.568],
    ["M6", 0.5, 121.088],
    ["M6", 0.5, 124.608],
    ["M6", 0.5, 128.128],
    ["M6", 0.5, 131.648],
    ["M6", 0.5, 135.168],
    ["M6", 0.5, 138.688],
    ["M6", 0.5, 142.208],
    ["M6", 0.5, 145.728],
    ["M6", 0.5, 149.184],
    ["M6", 0.5, 155.584],
    ["M6", 0.5, 161.984],
    ["M6", 0.5, 168.384],
    ["M6", 0.5, 174.784],
    ["M6", 0.5, 181.184],
    ["M6", 0.5, 187.584],
    ["M6", 129.964, 3.072],
    ["M6", 129.964, 9.472],
    ["M6", 129.964, 15.872],
    ["M6", 129.964, 22.272],
    ["M6", 129.964, 28.672],
    ["M6", 129.964, 35.072],
    ["M6", 129.964, 41.472],
    ["M6", 129.964, 47.168],
    ["M6", 129.964, 50.688],
    ["M6", 129.964, 54.208],
    ["M6", 129.964, 57.728],
    ["M6", 129.964, 61.248],
    ["M6", 129.964, 64.768],
    ["M6", 129.964, 68.288],
    ["M6", 129.964, 71.808],
    ["M6", 129.964, 75.328],
    ["M6", 129.964, 78.848],
    ["M6", 129.964, 82.368],
    ["M6", 129.964, 85.888],
    ["M6", 129.964, 89.408],
    ["M6", 129.964, 92.928],
    ["M6", 129.964, 96.448],
    ["M6", 129.964, 99.968],
    ["M6", 129.964, 103.488],
    ["M6", 129.964, 107.008],
    ["M6", 129.964, 110.528],
    ["M6", 129.964, 114.048],
    ["M6", 129.964, 117.568],
    ["M6", 129.964, 121.088],
    ["M6", 129.964, 124.608],
    ["M6", 129.964, 128.128],
    ["M6", 129.964, 131.648],
    ["M6", 129.964, 135.168],
    ["M6", 129.964, 138.688],
    ["M6", 129.964, 142.208],
    ["M6", 129.964, 145.728],
    ["M6", 129.964, 149.184],
    ["M6", 129.964, 155.584],
    ["M6", 129.964, 161.984],
    ["M6", 129.964, 168.384],
    ["M6", 129.964, 174.784],
    ["M6", 129.964, 181.184],
    ["M6", 129.964, 187.584],
    ["M7", 3.2, 0.5],
    ["M7", 3.2, 193.9],
    ["M7", 9.6, 0.5],
    ["M7", 9.6, 193.9],
    ["M7", 16.0, 0.5],
    ["M7", 16.0, 193.9],
    ["M7", 22.4, 0.5],
    ["M7", 22.4, 193.9],
    ["M7", 28.8, 0.5],
    ["M7", 28.8, 193.9],
    ["M7", 34.176, 0.5],
    ["M7", 34.176, 193.9],
    ["M7", 37.376, 0.5],
    ["M7", 37.376, 193.9],
    ["M7", 40.576, 0.5],
    ["M7", 40.576, 193.9],
    ["M7", 43.776, 0.5],
    ["M7", 43.776, 193.9],
    ["M7", 46.976, 0.5],
    ["M7", 46.976, 193.9],
    ["M7", 50.176, 0.5],
    ["M7", 50.176, 193.9],
    ["M7", 53.376, 0.5],
    ["M7", 53.376, 193.9],
    ["M7", 56.576, 0.5],
    ["M7", 56.576, 193.9],
    ["M7", 59.776, 0.5],
    ["M7", 59.776, 193.9],
    ["M7", 62.976, 0.5],
    ["M7", 62.976, 193.9],
    ["M7", 66.176, 0.5],
    ["M7", 66.176, 193.9],
    ["M7", 69.376, 0.5],
    ["M7", 69.376, 193.9],
    ["M7", 72.576, 0.5],
    ["M7", 72.576, 193.9],
    ["M7", 75.776, 0.5],
    ["M7", 75.776, 193.9],
    ["M7", 78.976, 0.5],
    ["M7", 78.976, 193.9],
    ["M7", 82.176, 0.5],
    ["M7", 82.176, 193.9],
    ["M7", 85.376, 0.5],
    ["M7", 85.376, 193.9],
    ["M7", 88.576, 0.5],
    ["M7", 88.576, 193.9],
    ["M7", 91.776, 0.5],
    ["M7", 91.776, 193.9],
    ["M7", 94.976, 0.5],
    ["M7", 94.976, 193.9],
    ["M7", 100.672, 0.5],
    ["M7", 100.672, 193.9],
    ["M7", 107.712, 0.5],
    ["M7", 107.712, 193.9],
    ["M7", 114.752, 0.5],
    ["M7", 114.752, 193.9],
    ["M7", 121.792, 0.5],
    ["M7", 121.792, 193.9],
]
