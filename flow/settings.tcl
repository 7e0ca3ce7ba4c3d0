# Flow settings by stage, read by the yosys and openroad scripts

set design atp
set threads 4
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

# libraries
# Flops and clock buffers come from the first flavour; repair may use the others.
set flavours {LVT RVT SLVT}
set synth_flavours {LVT RVT SLVT}
proc liberty_files {corner flavours} {
  set files {}
  foreach vt $flavours {
    foreach group {AO OA SIMPLE} {
      lappend files $::lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
    }
    lappend files $::lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    lappend files $::lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $files
}
set macro_masters {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64}
set macro_libs {}
set macro_lefs {}
foreach master $macro_masters {
  lappend macro_libs $lib_dir/$master.lib
  lappend macro_lefs $platform/lef/$master.lef
}
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]

# cells kept out of mapping and repair
# DFFHQx4 has no scan twin, and the fractional drives crowd the pins.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*}

# synthesis
set clock_period_ps 1000
set abc_script flow/abc_delay.script

# floorplan
# Core at MERGE_DEPTH 16: placed cell area estimated from synthesis (6,710 um2) times the growth of
# placement measured at depth 24 (8,844 / 7,667), 7,740 um2, plus 141 um2 of taps and 9,220 of macros,
# over 0.52 gives 32,900 um2. The macro row with its channels needs 221 um, so the core is 231.0 um wide
# and 1.6:1 makes it 144.5 um high, on the row and site grid (50.4% at the placed area of run 7).
set core_width 231.012
set core_height 144.45
set core_margin 2.16
set utilization_target 52
set macro_channel 18.0
set ats_gap 30.0
set macro_order {
  context {u_context/u_ram_lo/u_macro u_context/u_ram_hi/u_macro}
  cache {u_lookup/u_way0/u_macro u_lookup/u_way1/u_macro u_lookup/u_way2/u_macro u_lookup/u_way3/u_macro}
  completion {u_ats_if/u_cpl_ram/u_macro}
  parking {u_park/u_bank0/u_macro u_park/u_bank1/u_macro}
}
set macro_halo 1.0
set signal_layers {M1 M7}
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}
set clock_fence_width 12.0
set clock_fence_depth [expr {8 * 0.27}]

# taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# power grid
set rail_width 0.018
set strap_pitch_core 10.8
set strap_pitch_macro 5.4
set top_strap_width 1.6
set top_strap_pitch 21.6

# scan
set scan_chains 8
set scan_excluded {u_clock_switch/* */sync_meta*}

# placement
set place_density 0.62
set setup_margin_ps 0
set hold_margin_ps 10
set max_slvt_pct 32

# clock tree
set clock_buffers {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set insertion_limit_ps 350
set skew_limit_ps 80
