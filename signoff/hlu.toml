include = ["signoff/hlu.limits.toml", "signoff/hlu_power_sources.toml"]
design = "design.json"

[files]
synth = "build/hlu/1_synth.v"
odb = "build/hlu/final.odb"
gds = "build/hlu/final.gds"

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

# hand-off checks
[[fault]]
name = "supply_pin_off_feed_point"
build = "python3 tests/faults/move_supply_pin.py build/handoff/hlu.lef"
command = "make check-abstract"
says = "check_abstract: FAIL build/handoff/hlu.lef"

[[fault]]
name = "timing_model_arc_moved"
build = "python3 tests/cases/timing_model_altered_arc.py build/handoff/hlu_SS.lib build/handoff/hlu_SS.lib"
command = "make check-timing-model-compare HANDOFF_CORNERS=SS"
says = "FAIL lk0_key[0] rise hold_rising clk"
needs = ["build/handoff/checks/arcs_SS.tsv"]

[[fault]]
name = "handoff_view_changed"
build = "python3 tests/faults/change_view.py build/handoff/hlu_func.sdc"
command = "make check-manifest"
says = "hlu_func.sdc differs from the manifest"
needs = ["build/handoff/hlu.gds", "build/handoff/hlu.spef", "build/handoff/hlu.v"]

[[fault]]
name = "handoff_gds_on_m8"
build = "python3 tests/faults/gds_shape_on_m8.py build/handoff/hlu.gds"
command = "make check-handoff-gds-layers"
says = "shapes on M8"
needs = ["build/handoff/hlu.gds"]

[[fault]]
name = "platform_keeps_m8"
build = "python3 tests/faults/platform_keeps_m8.py build/platform/lef/asap7_tech_7m.lef"
command = "make platform"
says = "names M8"

# own checks on the final layout
[[fault]]
name = "slvt_over_limit"
build = "env GOOD_DB=build/hlu/final.odb BAD_DB=build/hlu/final.odb SHARE=32 openroad -threads 2 -no_init -no_splash -exit tests/cases/slvt_over_limit.tcl"
command = "make signoff-measure THREADS=2"
says = "check_slvt: FAIL SLVT"
needs = ["build/hlu/final.odb"]

[[fault]]
name = "netlist_grown_under_outline"
build = "env GOOD_DB=build/hlu/2_floorplan.odb BAD_DB=build/hlu/2_floorplan.odb openroad -threads 2 -no_init -no_splash -exit tests/cases/floorplan_grown.tcl"
command = "make signoff-floorplan THREADS=2"
says = "FAIL: floorplan utilization"
needs = ["build/hlu/2_floorplan.odb", "build/hlu/final.odb"]

[[fault]]
name = "clock_buffer_weakened"
build = "env GOOD_DB=build/hlu/final.odb BAD_DB=build/hlu/final.odb openroad -threads 2 -no_init -no_splash -exit tests/cases/clock_weak_buffer.tcl"
command = "make signoff-clock-report THREADS=2"
says = "clock_report: FAIL"
needs = ["build/hlu/final.odb", "build/hlu/final.spef", "build/platform/lib/*.lib"]

# Hand-off views of the signed-off run, committed under views/ by make views. The GDS,
# netlist and SPEF are built by make handoff and not committed.
[[rebuilt]]
committed = "views/hlu.lef"
built = "build/handoff/hlu.lef"
[[rebuilt]]
committed = "views/hlu_*.lib"
built = "build/handoff/hlu_*.lib"
[[rebuilt]]
committed = "views/hlu_*.sdc"
built = "build/handoff/hlu_*.sdc"
