include = "signoff/hlu.limits.toml"
design = "design.json"

[files]
synth = "build/hlu/1_synth.v"
odb = "build/hlu/final.odb"
gds = "build/hlu/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# seven-layer platform derived by make platform; cell layouts from the kit
[platform]
lef = [
  "build/platform/lef/asap7_tech_7m.lef",
  "build/platform/lef/asap7sc7p5t_28_L_1x_220121a.lef",
  "build/platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
]
gds = [
  "$FLOW_HOME/platforms/asap7/gds/asap7sc7p5t_28_L_220121a.gds",
  "$FLOW_HOME/platforms/asap7/gds/asap7sc7p5t_28_SL_220121a.gds",
]

[[macro]]
name = "fakeram7_256x256"
lef = "build/platform/lef/fakeram7_256x256.lef"
model = ["tb/models/fakeram7_256x256.v"]

# register port bits that no register stores
[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "reg_addr[1:0] select a byte within the word and are ignored, and no writable field is wider than the 10 bits of a seed row"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain flops after synthesis and the chains are stitched after global placement"

# register port handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_regport.held_request", "u_regport.core_acknowledge"]
reason = "four-phase request and acknowledge, each into a two-flop hlu_sync on the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_regport.held_address", "u_regport.held_wdata", "u_regport.held_write", "u_regport.core_rdata"]
reason = "held unchanged by the handshake; the command registers load on the synchronized request and the port read data on the synchronized acknowledge"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "each reset asserts asynchronously and is released through a two-flop hlu_reset_sync on its own clock"

# supply feed points
# Nothing above M7 can feed a strap along its length, so the supply enters each
# M7 strap only at its south and north ends, 0.1 um inside the edge. The points
# belong to the 408.24 x 272.16 um outline and must be taken again if it moves.
[power]
sources.VDD = [
  ["M7", 3.408, 0.100], ["M7", 3.408, 272.060],
  ["M7", 14.288, 0.100], ["M7", 14.288, 272.060],
  ["M7", 25.168, 0.100], ["M7", 25.168, 272.060],
  ["M7", 36.048, 0.100], ["M7", 36.048, 272.060],
  ["M7", 46.928, 0.100], ["M7", 46.928, 272.060],
  ["M7", 57.808, 0.100], ["M7", 57.808, 272.060],
  ["M7", 68.688, 0.100], ["M7", 68.688, 272.060],
  ["M7", 79.568, 0.100], ["M7", 79.568, 272.060],
  ["M7", 90.448, 0.100], ["M7", 90.448, 272.060],
  ["M7", 101.328, 0.100], ["M7", 101.328, 272.060],
  ["M7", 112.208, 0.100], ["M7", 112.208, 272.060],
  ["M7", 123.088, 0.100], ["M7", 123.088, 272.060],
  ["M7", 133.968, 0.100], ["M7", 133.968, 272.060],
  ["M7", 273.744, 0.100], ["M7", 273.744, 272.060],
  ["M7", 284.624, 0.100], ["M7", 284.624, 272.060],
  ["M7", 295.504, 0.100], ["M7", 295.504, 272.060],
  ["M7", 306.384, 0.100], ["M7", 306.384, 272.060],
  ["M7", 317.264, 0.100], ["M7", 317.264, 272.060],
  ["M7", 328.144, 0.100], ["M7", 328.144, 272.060],
  ["M7", 339.024, 0.100], ["M7", 339.024, 272.060],
  ["M7", 349.904, 0.100], ["M7", 349.904, 272.060],
  ["M7", 360.784, 0.100], ["M7", 360.784, 272.060],
  ["M7", 371.664, 0.100], ["M7", 371.664, 272.060],
  ["M7", 382.544, 0.100], ["M7", 382.544, 272.060],
  ["M7", 393.424, 0.100], ["M7", 393.424, 272.060],
  ["M7", 404.304, 0.100], ["M7", 404.304, 272.060],
]
sources.VSS = [
  ["M7", 4.496, 0.100], ["M7", 4.496, 272.060],
  ["M7", 15.376, 0.100], ["M7", 15.376, 272.060],
  ["M7", 26.256, 0.100], ["M7", 26.256, 272.060],
  ["M7", 37.136, 0.100], ["M7", 37.136, 272.060],
  ["M7", 48.016, 0.100], ["M7", 48.016, 272.060],
  ["M7", 58.896, 0.100], ["M7", 58.896, 272.060],
  ["M7", 69.776, 0.100], ["M7", 69.776, 272.060],
  ["M7", 80.656, 0.100], ["M7", 80.656, 272.060],
  ["M7", 91.536, 0.100], ["M7", 91.536, 272.060],
  ["M7", 102.416, 0.100], ["M7", 102.416, 272.060],
  ["M7", 113.296, 0.100], ["M7", 113.296, 272.060],
  ["M7", 124.176, 0.100], ["M7", 124.176, 272.060],
  ["M7", 135.056, 0.100], ["M7", 135.056, 272.060],
  ["M7", 272.656, 0.100], ["M7", 272.656, 272.060],
  ["M7", 283.536, 0.100], ["M7", 283.536, 272.060],
  ["M7", 294.416, 0.100], ["M7", 294.416, 272.060],
  ["M7", 305.296, 0.100], ["M7", 305.296, 272.060],
  ["M7", 316.176, 0.100], ["M7", 316.176, 272.060],
  ["M7", 327.056, 0.100], ["M7", 327.056, 272.060],
  ["M7", 337.936, 0.100], ["M7", 337.936, 272.060],
  ["M7", 348.816, 0.100], ["M7", 348.816, 272.060],
  ["M7", 359.696, 0.100], ["M7", 359.696, 272.060],
  ["M7", 370.576, 0.100], ["M7", 370.576, 272.060],
  ["M7", 381.456, 0.100], ["M7", 381.456, 272.060],
  ["M7", 392.336, 0.100], ["M7", 392.336, 272.060],
  ["M7", 403.216, 0.100], ["M7", 403.216, 272.060],
]
