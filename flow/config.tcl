# design
set top hlu
set build_dir [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set design_dir $build_dir/$top
set report_dir $design_dir/reports
set log_dir $design_dir/logs

# platform, derived from the kit by flow/platform/derive.py
set platform_dir $build_dir/platform
set tech_lef $platform_dir/lef/asap7_tech_7m.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list $platform_dir/lef/fakeram7_256x256.lef]
set tracks_tcl $platform_dir/make_tracks.tcl
set rc_tcl $platform_dir/setRC.tcl
set rcx_rules $platform_dir/rcx_patterns.rules
set klayout_tech $platform_dir/KLayout/asap7_7m.lyt
set site asap7sc7p5t
set min_routing_layer M2
set max_routing_layer M7

# liberty by corner, LVT ahead of SLVT
set vts {LVT SLVT}
foreach corner {SS TT FF} {
  set libs($corner) {}
  foreach vt $vts {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
      lappend libs($corner) $platform_dir/lib/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib
    }
  }
}
set macro_lib $platform_dir/lib/fakeram7_256x256.lib

# common cells
set tie_high_cell {TIEHIx1_ASAP7_75t_L H}
set tie_low_cell {TIELOx1_ASAP7_75t_L L}
set buffer_cell {BUFx2_ASAP7_75t_L A Y}
set clock_gate_cell ICGx1_ASAP7_75t_L

# Cells kept out of synthesis and repair. DFFHQx4 has no scan twin, and scan flops are
# placed by flow/scan_replace.tcl, so only DFFHQN and the reset synchronizers' DFFASRHQNx1
# remain. Latches, falling-edge flops and every clock gate but the one in hlu_clock_gate
# are not used.
set dont_use {
  *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DHL* DLL*
  ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
}

# synthesis
set synth_clock_period_ps 1111
# ABC's delay-driven mapping: structural choices, delay mapping with area recovery, then sizing
set synth_abc_script {+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c}
set synth_abc_driver BUFx2_ASAP7_75t_L
set synth_abc_load_ff 3.9
# Enable groups below this size keep their hold multiplexers, because a gate for one or
# two flops costs more area than it saves and adds a branch for the clock tree to balance.
set synth_clock_gate_min_flops 4

# scan
set scan_enable_port scan_en

# clock targets
# mean insertion and spread over the flops of clk at SS, slew at every sink pin at TT
set clock_insertion_max 330.0
set clock_spread_max 60.0
set clock_sink_slew_max 60.0
# The macro clock pins of clk must arrive this far ahead of the flops' mean at SS.
set macro_clock_lead_min 20.0
set macro_clock_lead_max 80.0
