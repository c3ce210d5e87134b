include = "signoff/dpc.limits.toml"
design = "design.json"

[files]
synth = "build/dpc/synth/dpc.v"
def = "build/dpc/final.def"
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

# POWER

# The switch reaches the block only at its edges: the feed points are the supply pins at the strap ends,
# as scripts/power_sources.py prints them from the grid.
[power]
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
    ["M6", 0.5, 193.92],
    ["M6", 0.5, 196.992],
    ["M6", 0.5, 200.064],
    ["M6", 0.5, 203.136],
    ["M6", 139.036, 3.456],
    ["M6", 139.036, 6.528],
    ["M6", 139.036, 9.6],
    ["M6", 139.036, 12.672],
    ["M6", 139.036, 15.744],
    ["M6", 139.036, 18.816],
    ["M6", 139.036, 21.888],
    ["M6", 139.036, 24.96],
    ["M6", 139.036, 28.032],
    ["M6", 139.036, 31.104],
    ["M6", 139.036, 34.176],
    ["M6", 139.036, 37.248],
    ["M6", 139.036, 40.32],
    ["M6", 139.036, 43.392],
    ["M6", 139.036, 46.464],
    ["M6", 139.036, 49.536],
    ["M6", 139.036, 52.608],
    ["M6", 139.036, 55.68],
    ["M6", 139.036, 58.752],
    ["M6", 139.036, 61.824],
    ["M6", 139.036, 64.896],
    ["M6", 139.036, 67.968],
    ["M6", 139.036, 71.04],
    ["M6", 139.036, 74.112],
    ["M6", 139.036, 77.184],
    ["M6", 139.036, 80.256],
    ["M6", 139.036, 83.328],
    ["M6", 139.036, 86.4],
    ["M6", 139.036, 89.472],
    ["M6", 139.036, 92.544],
    ["M6", 139.036, 95.616],
    ["M6", 139.036, 98.688],
    ["M6", 139.036, 101.76],
    ["M6", 139.036, 104.832],
    ["M6", 139.036, 107.904],
    ["M6", 139.036, 110.976],
    ["M6", 139.036, 114.048],
    ["M6", 139.036, 117.12],
    ["M6", 139.036, 120.192],
    ["M6", 139.036, 123.264],
    ["M6", 139.036, 126.336],
    ["M6", 139.036, 129.408],
    ["M6", 139.036, 132.48],
    ["M6", 139.036, 135.552],
    ["M6", 139.036, 138.624],
    ["M6", 139.036, 141.696],
    ["M6", 139.036, 144.768],
    ["M6", 139.036, 147.84],
    ["M6", 139.036, 150.912],
    ["M6", 139.036, 153.984],
    ["M6", 139.036, 157.056],
    ["M6", 139.036, 160.128],
    ["M6", 139.036, 163.2],
    ["M6", 139.036, 166.272],
    ["M6", 139.036, 169.344],
    ["M6", 139.036, 172.416],
    ["M6", 139.036, 175.488],
    ["M6", 139.036, 178.56],
    ["M6", 139.036, 181.632],
    ["M6", 139.036, 184.704],
    ["M6", 139.036, 187.776],
    ["M6", 139.036, 190.848],
    ["M6", 139.036, 193.92],
    ["M6", 139.036, 196.992],
    ["M6", 139.036, 200.064],
    ["M6", 139.036, 203.136],
    ["M7", 3.84, 0.5],
    ["M7", 3.84, 206.86],
    ["M7", 8.832, 0.5],
    ["M7", 8.832, 206.86],
    ["M7", 13.824, 0.5],
    ["M7", 13.824, 206.86],
    ["M7", 18.816, 0.5],
    ["M7", 18.816, 206.86],
    ["M7", 23.808, 0.5],
    ["M7", 23.808, 206.86],
    ["M7", 28.8, 0.5],
    ["M7", 28.8, 206.86],
    ["M7", 33.792, 0.5],
    ["M7", 33.792, 206.86],
    ["M7", 38.784, 0.5],
    ["M7", 38.784, 206.86],
    ["M7", 43.776, 0.5],
    ["M7", 43.776, 206.86],
    ["M7", 48.768, 0.5],
    ["M7", 48.768, 206.86],
    ["M7", 53.76, 0.5],
    ["M7", 53.76, 206.86],
    ["M7", 58.752, 0.5],
    ["M7", 58.752, 206.86],
    ["M7", 63.744, 0.5],
    ["M7", 63.744, 206.86],
    ["M7", 68.736, 0.5],
    ["M7", 68.736, 206.86],
    ["M7", 73.728, 0.5],
    ["M7", 73.728, 206.86],
    ["M7", 78.72, 0.5],
    ["M7", 78.72, 206.86],
    ["M7", 83.712, 0.5],
    ["M7", 83.712, 206.86],
    ["M7", 88.704, 0.5],
    ["M7", 88.704, 206.86],
    ["M7", 93.696, 0.5],
    ["M7", 93.696, 206.86],
    ["M7", 98.688, 0.5],
    ["M7", 98.688, 206.86],
    ["M7", 103.68, 0.5],
    ["M7", 103.68, 206.86],
    ["M7", 108.672, 0.5],
    ["M7", 108.672, 206.86],
    ["M7", 113.664, 0.5],
    ["M7", 113.664, 206.86],
    ["M7", 118.656, 0.5],
    ["M7", 118.656, 206.86],
    ["M7", 123.648, 0.5],
    ["M7", 123.648, 206.86],
    ["M7", 128.64, 0.5],
    ["M7", 128.64, 206.86],
    ["M7", 133.632, 0.5],
    ["M7", 133.632, 206.86],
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
    ["M6", 0.5, 193.536],
    ["M6", 0.5, 196.608],
    ["M6", 0.5, 199.68],
    ["M6", 0.5, 202.752],
    ["M6", 139.036, 3.072],
    ["M6", 139.036, 6.144],
    ["M6", 139.036, 9.216],
    ["M6", 139.036, 12.288],
    ["M6", 139.036, 15.36],
    ["M6", 139.036, 18.432],
    ["M6", 139.036, 21.504],
    ["M6", 139.036, 24.576],
    ["M6", 139.036, 27.648],
    ["M6", 139.036, 30.72],
    ["M6", 139.036, 33.792],
    ["M6", 139.036, 36.864],
    ["M6", 139.036, 39.936],
    ["M6", 139.036, 43.008],
    ["M6", 139.036, 46.08],
    ["M6", 139.036, 49.152],
    ["M6", 139.036, 52.224],
    ["M6", 139.036, 55.296],
    ["M6", 139.036, 58.368],
    ["M6", 139.036, 61.44],
    ["M6", 139.036, 64.512],
    ["M6", 139.036, 67.584],
    ["M6", 139.036, 70.656],
    ["M6", 139.036, 73.728],
    ["M6", 139.036, 76.8],
    ["M6", 139.036, 79.872],
    ["M6", 139.036, 82.944],
    ["M6", 139.036, 86.016],
    ["M6", 139.036, 89.088],
    ["M6", 139.036, 92.16],
    ["M6", 139.036, 95.232],
    ["M6", 139.036, 98.304],
    ["M6", 139.036, 101.376],
    ["M6", 139.036, 104.448],
    ["M6", 139.036, 107.52],
    ["M6", 139.036, 110.592],
    ["M6", 139.036, 113.664],
    ["M6", 139.036, 116.736],
    ["M6", 139.036, 119.808],
    ["M6", 139.036, 122.88],
    ["M6", 139.036, 125.952],
    ["M6", 139.036, 129.024],
    ["M6", 139.036, 132.096],
    ["M6", 139.036, 135.168],
    ["M6", 139.036, 138.24],
    ["M6", 139.036, 141.312],
    ["M6", 139.036, 144.384],
    ["M6", 139.036, 147.456],
    ["M6", 139.036, 150.528],
    ["M6", 139.036, 153.6],
    ["M6", 139.036, 156.672],
    ["M6", 139.036, 159.744],
    ["M6", 139.036, 162.816],
    ["M6", 139.036, 165.888],
    ["M6", 139.036, 168.96],
    ["M6", 139.036, 172.032],
    ["M6", 139.036, 175.104],
    ["M6", 139.036, 178.176],
    ["M6", 139.036, 181.248],
    ["M6", 139.036, 184.32],
    ["M6", 139.036, 187.392],
    ["M6", 139.036, 190.464],
    ["M6", 139.036, 193.536],
    ["M6", 139.036, 196.608],
    ["M6", 139.036, 199.68],
    ["M6", 139.036, 202.752],
    ["M7", 3.2, 0.5],
    ["M7", 3.2, 206.86],
    ["M7", 8.192, 0.5],
    ["M7", 8.192, 206.86],
    ["M7", 13.184, 0.5],
    ["M7", 13.184, 206.86],
    ["M7", 18.176, 0.5],
    ["M7", 18.176, 206.86],
    ["M7", 23.168, 0.5],
    ["M7", 23.168, 206.86],
    ["M7", 28.16, 0.5],
    ["M7", 28.16, 206.86],
    ["M7", 33.152, 0.5],
    ["M7", 33.152, 206.86],
    ["M7", 38.144, 0.5],
    ["M7", 38.144, 206.86],
    ["M7", 43.136, 0.5],
    ["M7", 43.136, 206.86],
    ["M7", 48.128, 0.5],
    ["M7", 48.128, 206.86],
    ["M7", 53.12, 0.5],
    ["M7", 53.12, 206.86],
    ["M7", 58.112, 0.5],
    ["M7", 58.112, 206.86],
    ["M7", 63.104, 0.5],
    ["M7", 63.104, 206.86],
    ["M7", 68.096, 0.5],
    ["M7", 68.096, 206.86],
    ["M7", 73.088, 0.5],
    ["M7", 73.088, 206.86],
    ["M7", 78.08, 0.5],
    ["M7", 78.08, 206.86],
    ["M7", 83.072, 0.5],
    ["M7", 83.072, 206.86],
    ["M7", 88.064, 0.5],
    ["M7", 88.064, 206.86],
    ["M7", 93.056, 0.5],
    ["M7", 93.056, 206.86],
    ["M7", 98.048, 0.5],
    ["M7", 98.048, 206.86],
    ["M7", 103.04, 0.5],
    ["M7", 103.04, 206.86],
    ["M7", 108.032, 0.5],
    ["M7", 108.032, 206.86],
    ["M7", 113.024, 0.5],
    ["M7", 113.024, 206.86],
    ["M7", 118.016, 0.5],
    ["M7", 118.016, 206.86],
    ["M7", 123.008, 0.5],
    ["M7", 123.008, 206.86],
    ["M7", 128.0, 0.5],
    ["M7", 128.0, 206.86],
    ["M7", 132.992, 0.5],
    ["M7", 132.992, 206.86],
]
