include = ["signoff/hlu_eco2.limits.toml", "signoff/hlu_power_sources.toml"]
# the patched copy that make feco-src writes for ECO=eco/2
design = "build/feco/2/src/design.json"

[files]
synth = "build/feco/2/synth/hlu/1_synth.v"
odb = "build/feco/2/layout/hlu/final.odb"
gds = "build/feco/2/layout/hlu/final.gds"

# The flow's deck, which drc runs on a sample of the die's 10 um windows, judges no M2
# or M3 gap at an edge under 36 nm against the kit's 18 nm (flow/spacing.drc says how).
# This own deck measures every gap of the two layers over the whole die (items
# own/spacing/RULE).
[decks]
own = ["flow/spacing.drc"]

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

# Release 2.0's final database that make rebuilds is the start. The new logic takes spare
# cells that release 2.0 placed, so every base layer, the pins and the clock tree stay as
# they are. The changed nets are routed on M2 to M5: M2 to M4 alone left router
# violations in the spare strip after three attempts (run record m1), so V4 and M5 are
# open as well. M1 is open because each V1 via carries an M1 enclosure, 22 nm tall on
# pins 18 nm tall. V5, V6, M6 and M7 (the upper grid, the clock trunk and every upper
# wire) stay exactly as they are.
[frozen]
start = "build/hlu/final.odb"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V5", "V6", "M6", "M7"]
reason = "metal-only ECO 2: the new logic takes spare cells that release 2.0 placed, and only the nets whose pins it connects or disconnects are routed again, on M2 to M5"

# metal-only: no cell is added, removed, moved or resized
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# nets_rerouted: written by flow/meco/frozen_goal.py from the mapping step's lists of
# nets whose pins changed and of nets that it removed (build/feco/2/map/nets_changed.txt
# and nets_removed.txt); do not edit
[[goal]]
figure = "nets_rerouted"
max = 418

# Hand-off views of release 2.1, built from the ECO layout by make signoff (step
# eco-handoff) and committed under views/eco2 by make views.
[[rebuilt]]
committed = "views/eco2/hlu.lef"
built = "build/feco/2/handoff/hlu.lef"
[[rebuilt]]
committed = "views/eco2/hlu_*.lib"
built = "build/feco/2/handoff/hlu_*.lib"
[[rebuilt]]
committed = "views/eco2/hlu_*.sdc"
built = "build/feco/2/handoff/hlu_*.sdc"
