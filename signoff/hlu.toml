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

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, and the tester holds both resets released while the chains shift"
