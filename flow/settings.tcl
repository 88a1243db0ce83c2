# DESIGN
set design ipse
set root [file normalize [expr {[info exists ::env(FLOW_ROOT)] ? $::env(FLOW_ROOT) : "."}]]
set build_dir [file normalize [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "$root/build/$design"}]]
set report_dir $build_dir/reports
set policy_ways [expr {[info exists ::env(POLICY_WAYS)] ? $::env(POLICY_WAYS) : 3}]
# Every stage runs at this thread count, so that runs repeat exactly
set threads 12

# PLATFORM
set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set macro_masters {fakeram_256x128 fakeram_256x64 fakeregfile_128x64}
set site asap7sc7p5t
set row_height 0.270

# LIBRARIES
# LVT is the primary flavour and gives flops, clock buffers, ties and taps
set vt_primary L
set vt_all {L SL}
proc corner_libs {corner vts} {
  global lib_dir macro_masters
  set tag [dict get {slow SS fast FF typical TT} $corner]
  set libs {}
  foreach vt $vts {
    foreach family {AO OA SIMPLE} { lappend libs $lib_dir/asap7sc7p5t_${family}_${vt}VT_${tag}_nldm_211120.lib.gz }
    lappend libs $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
  }
  foreach macro $macro_masters { lappend libs $lib_dir/$macro.lib }
  return $libs
}
proc cell_lefs {vts} {
  global platform_dir macro_masters
  set lefs {}
  foreach vt $vts { lappend lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
  foreach macro $macro_masters { lappend lefs $platform_dir/lef/$macro.lef }
  return $lefs
}

# Kit cells kept out of mapping and repair. The x1p and xp sizes crowd M1 pin
# access, and DFFHQx4 has no scan twin. Scan flops and clock gates only come
# from the RTL and the scan swap.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DHL* DLL*}
set dont_use_synth [concat $dont_use {SDF* ICG*}]

# SCAN
set scan_chains 16
set lockup_cell DLLx1_ASAP7_75t_L

# FLOORPLAN
set target_utilization 0.52
set macro_halo 2.0
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7
set max_signal_layer M7

# TIE AND FILL
set tie_hi {TIEHIx1_ASAP7_75t_L H}
set tie_lo {TIELOx1_ASAP7_75t_L L}
set fill_cells {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L}

# MACROS
# Each group: master, instance pattern and expected count. Every macro must
# fall in exactly one group.
set macro_groups [list \
  way  [list fakeram_256x128 *u_policy*way* $policy_ways] \
  ctx  [list fakeram_256x128 *ctx* 4] \
  seq  [list fakeram_256x128 *seq* 4] \
  cnt  [list fakeram_256x64 *cnt* 4] \
  cbuf [list fakeregfile_128x64 *u_reorder.u_cpl_* 2]]
set pin_channel 12.0
set min_channel 10.0
set stack_gap 1.08

# PLACEMENT
set place_density 0.60
set core_margin 0.54
