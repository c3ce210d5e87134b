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

# The switch reaches the block only at its edges: the feed points are the supply pins at the strap ends of the
# outline of 2.0, as scripts/power_sources.py prints them from its grid.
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
    ["M6", 0.5, 48.512],
    ["M6", 0.5, 53.184],
    ["M6", 0.5, 56.704],
    ["M6", 0.5, 60.224],
    ["M6", 0.5, 63.744],
    ["M6", 0.5, 67.264],
    ["M6", 0.5, 70.784],
    ["M6", 0.5, 74.304],
    ["M6", 0.5, 77.824],
    ["M6", 0.5, 81.344],
    ["M6", 0.5, 84.864],
    ["M6", 0.5, 88.384],
    ["M6", 0.5, 91.904],
    ["M6", 0.5, 95.424],
    ["M6", 0.5, 98.944],
    ["M6", 0.5, 102.464],
    ["M6", 0.5, 105.984],
    ["M6", 0.5, 109.504],
    ["M6", 0.5, 113.024],
    ["M6", 0.5, 116.544],
    ["M6", 0.5, 120.064],
    ["M6", 0.5, 123.584],
    ["M6", 0.5, 127.104],
    ["M6", 0.5, 130.624],
    ["M6", 0.5, 134.144],
    ["M6", 0.5, 137.664],
    ["M6", 0.5, 141.184],
    ["M6", 0.5, 144.704],
    ["M6", 0.5, 148.224],
    ["M6", 0.5, 151.744],
    ["M6", 0.5, 155.2],
    ["M6", 0.5, 161.6],
    ["M6", 0.5, 168.0],
    ["M6", 0.5, 174.4],
    ["M6", 0.5, 180.8],
    ["M6", 0.5, 187.2],
    ["M6", 0.5, 193.6],
    ["M6", 0.5, 200.0],
    ["M6", 137.308, 3.712],
    ["M6", 137.308, 10.112],
    ["M6", 137.308, 16.512],
    ["M6", 137.308, 22.912],
    ["M6", 137.308, 29.312],
    ["M6", 137.308, 35.712],
    ["M6", 137.308, 42.112],
    ["M6", 137.308, 48.512],
    ["M6", 137.308, 53.184],
    ["M6", 137.308, 56.704],
    ["M6", 137.308, 60.224],
    ["M6", 137.308, 63.744],
    ["M6", 137.308, 67.264],
    ["M6", 137.308, 70.784],
    ["M6", 137.308, 74.304],
    ["M6", 137.308, 77.824],
    ["M6", 137.308, 81.344],
    ["M6", 137.308, 84.864],
    ["M6", 137.308, 88.384],
    ["M6", 137.308, 91.904],
    ["M6", 137.308, 95.424],
    ["M6", 137.308, 98.944],
    ["M6", 137.308, 102.464],
    ["M6", 137.308, 105.984],
    ["M6", 137.308, 109.504],
    ["M6", 137.308, 113.024],
    ["M6", 137.308, 116.544],
    ["M6", 137.308, 120.064],
    ["M6", 137.308, 123.584],
    ["M6", 137.308, 127.104],
    ["M6", 137.308, 130.624],
    ["M6", 137.308, 134.144],
    ["M6", 137.308, 137.664],
    ["M6", 137.308, 141.184],
    ["M6", 137.308, 144.704],
    ["M6", 137.308, 148.224],
    ["M6", 137.308, 151.744],
    ["M6", 137.308, 155.2],
    ["M6", 137.308, 161.6],
    ["M6", 137.308, 168.0],
    ["M6", 137.308, 174.4],
    ["M6", 137.308, 180.8],
    ["M6", 137.308, 187.2],
    ["M6", 137.308, 193.6],
    ["M6", 137.308, 200.0],
    ["M7", 3.84, 0.5],
    ["M7", 3.84, 204.7],
    ["M7", 10.24, 0.5],
    ["M7", 10.24, 204.7],
    ["M7", 16.64, 0.5],
    ["M7", 16.64, 204.7],
    ["M7", 23.04, 0.5],
    ["M7", 23.04, 204.7],
    ["M7", 29.44, 0.5],
    ["M7", 29.44, 204.7],
    ["M7", 36.544, 0.5],
    ["M7", 36.544, 204.7],
    ["M7", 39.744, 0.5],
    ["M7", 39.744, 204.7],
    ["M7", 42.944, 0.5],
    ["M7", 42.944, 204.7],
    ["M7", 46.144, 0.5],
    ["M7", 46.144, 204.7],
    ["M7", 49.344, 0.5],
    ["M7", 49.344, 204.7],
    ["M7", 52.544, 0.5],
    ["M7", 52.544, 204.7],
    ["M7", 55.744, 0.5],
    ["M7", 55.744, 204.7],
    ["M7", 58.944, 0.5],
    ["M7", 58.944, 204.7],
    ["M7", 62.144, 0.5],
    ["M7", 62.144, 204.7],
    ["M7", 65.344, 0.5],
    ["M7", 65.344, 204.7],
    ["M7", 68.544, 0.5],
    ["M7", 68.544, 204.7],
    ["M7", 71.744, 0.5],
    ["M7", 71.744, 204.7],
    ["M7", 74.944, 0.5],
    ["M7", 74.944, 204.7],
    ["M7", 78.144, 0.5],
    ["M7", 78.144, 204.7],
    ["M7", 81.344, 0.5],
    ["M7", 81.344, 204.7],
    ["M7", 84.544, 0.5],
    ["M7", 84.544, 204.7],
    ["M7", 87.744, 0.5],
    ["M7", 87.744, 204.7],
    ["M7", 90.944, 0.5],
    ["M7", 90.944, 204.7],
    ["M7", 94.144, 0.5],
    ["M7", 94.144, 204.7],
    ["M7", 97.344, 0.5],
    ["M7", 97.344, 204.7],
    ["M7", 103.04, 0.5],
    ["M7", 103.04, 204.7],
    ["M7", 110.08, 0.5],
    ["M7", 110.08, 204.7],
    ["M7", 117.12, 0.5],
    ["M7", 117.12, 204.7],
    ["M7", 124.16, 0.5],
    ["M7", 124.16, 204.7],
    ["M7", 131.2, 0.5],
    ["M7", 131.2, 204.7],
]
sources.VSS = [
    ["M6", 0.5, 3.072],
    ["M6", 0.5, 9.472],
    ["M6", 0.5, 15.872],
    ["M6", 0.5, 22.272],
    ["M6", 0.5, 28.672],
    ["M6", 0.5, 35.072],
    ["M6", 0.5, 41.472],
    ["M6", 0.5, 47.872],
    ["M6", 0.5, 52.544],
    ["M6", 0.5, 56.064],
    ["M6", 0.5, 59.584],
    ["M6", 0.5, 63.104],
    ["M6", 0.5, 66.624],
    ["M6", 0.5, 70.144],
    ["M6", 0.5, 73.664],
    ["M6", 0.5, 77.184],
    ["M6", 0.5, 80.704],
    ["M6", 0.5, 84.224],
    ["M6", 0.5, 87.744],
    ["M6", 0.5, 91.264],
    ["M6", 0.5, 94.784],
    ["M6", 0.5, 98.304],
    ["M6", 0.5, 101.824],
    ["M6", 0.5, 105.344],
    ["M6", 0.5, 108.864],
    ["M6", 0.5, 112.384],
    ["M6", 0.5, 115.904],
    ["M6", 0.5, 119.424],
    ["M6", 0.5, 122.944],
    ["M6", 0.5, 126.464],
    ["M6", 0.5, 129.984],
    ["M6", 0.5, 133.504],
    ["M6", 0.5, 137.024],
    ["M6", 0.5, 140.544],
    ["M6", 0.5, 144.064],
    ["M6", 0.5, 147.584],
    ["M6", 0.5, 151.104],
    ["M6", 0.5, 154.56],
    ["M6", 0.5, 160.96],
    ["M6", 0.5, 167.36],
    ["M6", 0.5, 173.76],
    ["M6", 0.5, 180.16],
    ["M6", 0.5, 186.56],
    ["M6", 0.5, 192.96],
    ["M6", 0.5, 199.36],
    ["M6", 137.308, 3.072],
    ["M6", 137.308, 9.472],
    ["M6", 137.308, 15.872],
    ["M6", 137.308, 22.272],
    ["M6", 137.308, 28.672],
    ["M6", 137.308, 35.072],
    ["M6", 137.308, 41.472],
    ["M6", 137.308, 47.872],
    ["M6", 137.308, 52.544],
    ["M6", 137.308, 56.064],
    ["M6", 137.308, 59.584],
    ["M6", 137.308, 63.104],
    ["M6", 137.308, 66.624],
    ["M6", 137.308, 70.144],
    ["M6", 137.308, 73.664],
    ["M6", 137.308, 77.184],
    ["M6", 137.308, 80.704],
    ["M6", 137.308, 84.224],
    ["M6", 137.308, 87.744],
    ["M6", 137.308, 91.264],
    ["M6", 137.308, 94.784],
    ["M6", 137.308, 98.304],
    ["M6", 137.308, 101.824],
    ["M6", 137.308, 105.344],
    ["M6", 137.308, 108.864],
    ["M6", 137.308, 112.384],
    ["M6", 137.308, 115.904],
    ["M6", 137.308, 119.424],
    ["M6", 137.308, 122.944],
    ["M6", 137.308, 126.464],
    ["M6", 137.308, 129.984],
    ["M6", 137.308, 133.504],
    ["M6", 137.308, 137.024],
    ["M6", 137.308, 140.544],
    ["M6", 137.308, 144.064],
    ["M6", 137.308, 147.584],
    ["M6", 137.308, 151.104],
    ["M6", 137.308, 154.56],
    ["M6", 137.308, 160.96],
    ["M6", 137.308, 167.36],
    ["M6", 137.308, 173.76],
    ["M6", 137.308, 180.16],
    ["M6", 137.308, 186.56],
    ["M6", 137.308, 192.96],
    ["M6", 137.308, 199.36],
    ["M7", 3.2, 0.5],
    ["M7", 3.2, 204.7],
    ["M7", 9.6, 0.5],
    ["M7", 9.6, 204.7],
    ["M7", 16.0, 0.5],
    ["M7", 16.0, 204.7],
    ["M7", 22.4, 0.5],
    ["M7", 22.4, 204.7],
    ["M7", 28.8, 0.5],
    ["M7", 28.8, 204.7],
    ["M7", 35.904, 0.5],
    ["M7", 35.904, 204.7],
    ["M7", 39.104, 0.5],
    ["M7", 39.104, 204.7],
    ["M7", 42.304, 0.5],
    ["M7", 42.304, 204.7],
    ["M7", 45.504, 0.5],
    ["M7", 45.504, 204.7],
    ["M7", 48.704, 0.5],
    ["M7", 48.704, 204.7],
    ["M7", 51.904, 0.5],
    ["M7", 51.904, 204.7],
    ["M7", 55.104, 0.5],
    ["M7", 55.104, 204.7],
    ["M7", 58.304, 0.5],
    ["M7", 58.304, 204.7],
    ["M7", 61.504, 0.5],
    ["M7", 61.504, 204.7],
    ["M7", 64.704, 0.5],
    ["M7", 64.704, 204.7],
    ["M7", 67.904, 0.5],
    ["M7", 67.904, 204.7],
    ["M7", 71.104, 0.5],
    ["M7", 71.104, 204.7],
    ["M7", 74.304, 0.5],
    ["M7", 74.304, 204.7],
    ["M7", 77.504, 0.5],
    ["M7", 77.504, 204.7],
    ["M7", 80.704, 0.5],
    ["M7", 80.704, 204.7],
    ["M7", 83.904, 0.5],
    ["M7", 83.904, 204.7],
    ["M7", 87.104, 0.5],
    ["M7", 87.104, 204.7],
    ["M7", 90.304, 0.5],
    ["M7", 90.304, 204.7],
    ["M7", 93.504, 0.5],
    ["M7", 93.504, 204.7],
    ["M7", 96.704, 0.5],
    ["M7", 96.704, 204.7],
    ["M7", 102.4, 0.5],
    ["M7", 102.4, 204.7],
    ["M7", 109.44, 0.5],
    ["M7", 109.44, 204.7],
    ["M7", 116.48, 0.5],
    ["M7", 116.48, 204.7],
    ["M7", 123.52, 0.5],
    ["M7", 123.52, 204.7],
    ["M7", 130.56, 0.5],
    ["M7", 130.56, 204.7],
]
