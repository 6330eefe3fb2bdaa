include = ["signoff/hlu_eco1.limits.toml", "signoff/hlu_power_sources.toml"]
# the patched copy that make eco1-src writes
design = "build/eco1/src/design.json"

[files]
synth = "build/eco1/synth/hlu/1_synth.v"
odb = "build/eco1/layout/hlu/final.odb"
gds = "build/eco1/layout/hlu/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The ECO starts from the 1.0 final database that make rebuilds. Its pins, outline and
# the place of every cell stay; the clock tree keeps its cells, places and sinks.
[frozen]
start = "build/hlu/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the 1.0 gates that drove only the old inputs of the 16 counter read registers are swept, since the patched netlist's cones replace them, and each new flop joins a clk leaf beside it"
# except list: written by flow/eco1_frozen.py from the ECO's reports; do not edit
except = [
  # cells swept by the import: 88
  "_60469_",
  "_60468_",
  "_60467_",
  "_60466_",
  "_60479_",
  "_60478_",
  "_60477_",
  "_60476_",
  "hold19949",
  "_60486_",
  "_60485_",
  "_60484_",
  "_60483_",
  "_60482_",
  "_60481_",
  "_60480_",
  "hold19948",
  "_61816_",
  "_61815_",
  "_61814_",
  "_61813_",
  "_61826_",
  "_61825_",
  "_61824_",
  "_61823_",
  "_61820_",
  "_61819_",
  "_61817_",
  "hold20065",
  "_61836_",
  "_61835_",
  "_61834_",
  "_61833_",
  "_61846_",
  "_61845_",
  "_61844_",
  "_61843_",
  "_61840_",
  "_61839_",
  "_61837_",
  "hold20216",
  "hold20393",
  "_85856_",
  "_85855_",
  "_85854_",
  "_85853_",
  "_85852_",
  "_85980_",
  "_85979_",
  "_85978_",
  "_85977_",
  "_85973_",
  "_85968_",
  "_85731_",
  "_85730_",
  "_85729_",
  "_85728_",
  "hold20351",
  "_57329_",
  "_57328_",
  "_57327_",
  "_57340_",
  "_57339_",
  "_57338_",
  "_57337_",
  "_57350_",
  "_57349_",
  "_57348_",
  "_57347_",
  "_57357_",
  "_57356_",
  "_57355_",
  "_57354_",
  "_57353_",
  "_57352_",
  "_57351_",
  "hold20000",
  "hold21685",
  "_60459_",
  "_60458_",
  "_60457_",
  "_85990_",
  "_85989_",
  "_85988_",
  "_85987_",
  "_85986_",
  "_85985_",
  "_85982_",
  # new flops on the clock tree: 19
  "u_regport.clear_count_reg",
  "u_regport.deleted_count_reg",
  "u_regport.inserted_count_reg",
  "u_regport.occupancy[0]_reg",
  "u_regport.occupancy[10]_reg",
  "u_regport.occupancy[11]_reg",
  "u_regport.occupancy[12]_reg",
  "u_regport.occupancy[13]_reg",
  "u_regport.occupancy[14]_reg",
  "u_regport.occupancy[15]_reg",
  "u_regport.occupancy[1]_reg",
  "u_regport.occupancy[2]_reg",
  "u_regport.occupancy[3]_reg",
  "u_regport.occupancy[4]_reg",
  "u_regport.occupancy[5]_reg",
  "u_regport.occupancy[6]_reg",
  "u_regport.occupancy[7]_reg",
  "u_regport.occupancy[8]_reg",
  "u_regport.occupancy[9]_reg",
]
# end of the except list

# Targets of the ECO itself, on the figures of the frozen check. No 1.0 cell moves or is
# resized. The cells added (cones, new flops and repair buffers) and removed (the swept
# 1.0 gates) and the nets routed again stay at what the first measured run of these
# scripts gave (e2), so that a change of the scripts that widens the ECO fails here.
# The run before it (e1) routed 1,370 nets again with an import that read two ports
# without their buffers; the fixed import reroutes 1,425.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 360

[[goal]]
figure = "cells_removed"
max = 88

[[goal]]
figure = "nets_rerouted"
max = 1425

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
# Registers go by their flops' instance names, since each flop's QN net is internal
# and its inverter drives the register's wire.
[[crossing]]
scheme = "synchroniser"
from = ["u_regport.held_request_reg", "u_regport.core_acknowledge_reg"]
reason = "four-phase request and acknowledge, each into a two-flop hlu_sync on the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_regport.held_address[*]_reg", "u_regport.held_wdata[*]_reg", "u_regport.held_write_reg", "u_regport.core_rdata[*]_reg"]
reason = "held unchanged by the handshake; the command registers load on the synchronized request and the port read data on the synchronized acknowledge"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "each reset asserts asynchronously and is released through a two-flop hlu_reset_sync on its own clock"

# Hand-off views of release 1.1, written from the ECO layout by make eco1-handoff and
# committed under views/1.1 by make eco1-views.
[[rebuilt]]
committed = "views/1.1/hlu.lef"
built = "build/eco1/handoff/hlu.lef"
[[rebuilt]]
committed = "views/1.1/hlu_*.lib"
built = "build/eco1/handoff/hlu_*.lib"
[[rebuilt]]
committed = "views/1.1/hlu_*.sdc"
built = "build/eco1/handoff/hlu_*.sdc"
