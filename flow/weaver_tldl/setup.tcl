# Libraries, corners and layer settings of weaver_tldl

set platform $::env(FLOW_HOME)/platforms/asap7
set lef_dir $platform/lef
set lib_dir $platform/lib/NLDM

set_thread_count $::env(PNR_THREADS)

set macro_masters {fakeregfile_64x64 fakeregfile_128x64 fakeregfile_32x46 fakeram_256x64}

# Corners
# The SRAM views are typical only, so every corner reads the same file for
# them and the constraints derate their cells.
define_corners SS TT FF
foreach corner {SS TT FF} {
  foreach vt {LVT RVT SLVT} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  foreach macro $macro_masters {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}

# Cells kept out of synthesis and repair
# DFFHQx4 has no scan twin. The HB delay cells stay barred (they match *xp*)
# until hold repair after the clock tree.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFLQ*}

# Layers
set signal_layers M2-M7
set clock_layers M4-M7
set supply_layers {M8 M9}
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}

# Floorplan targets
set utilization 0.63
set aspect_ratio 1.5

# Scan
# Synchronizer stages keep their plain flops. They are found by the stage
# names of the two synchronizer wrappers.
set synchronizer_stages {meta q held}
set scan_enable_port scan_en

# Wire values
proc set_wire_values {platform} {
  source $platform/setRC.tcl
  set_wire_rc -clock -layers {M5 M6}
  # The platform leaves M8 and M9 without resistance, which stops the
  # drop analysis, so they take the extraction rules' values.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# Placement
set place_density 0.65
