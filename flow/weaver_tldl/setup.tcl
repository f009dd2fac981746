# Libraries, corners and layer settings of weaver_tldl

set platform $::env(FLOW_HOME)/platforms/asap7
set lef_dir $platform/lef
set lib_dir $platform/lib/NLDM

set_thread_count $::env(PNR_THREADS)

set macro_masters {fakeregfile_64x64 fakeregfile_128x64 fakeregfile_32x46 fakeram_256x64}

# Corners
# The SRAM views are typical only, so every corner reads the same file for
# them and the constraints derate their cells. The block's timing views are
# written with one corner loaded at a time (PNR_CORNERS), because with
# several the fast view takes the slow corner's clock-to-output times.
set corners {SS TT FF}
if {[info exists ::env(PNR_CORNERS)]} {
  set corners $::env(PNR_CORNERS)
}
define_corners {*}$corners
foreach corner $corners {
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
# until hold repair after the clock tree. ICGx4_ASAP7_75t_L, the cell that
# the RTL's clock gates hold, is the one gate left free.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDFL* DFFHQx4* DFFLQ*
  ICGx1_* ICGx2_* ICGx2p67DC_* ICGx3_* ICGx4DC_* ICGx4_ASAP7_75t_R ICGx4_ASAP7_75t_SL
  ICGx5_* ICGx5p33DC_* ICGx6p67DC_* ICGx8DC_*}

# Clock trees
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_buffers {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set trunk_levels 2
# Macro clock pins lead their registers by 40 to 150 ps. The aim sits in
# the middle of that window.
set macro_clock_lead 90
set macro_clock_tolerance 20
set macro_clock_reach 40
set macro_clock_taps_per_net 4
# A macro clock pin loads its tap like a dozen flops, and a tap drives up
# to seven of them, so the tap buffer is a strong SLVT one. One a pin on
# BUFx6f took 45 ps and left no lead on the shallow trees.
set macro_clock_buffer BUFx24_ASAP7_75t_SL
# A gate, or a group's tap buffer, hangs on a tree net near it whose
# arrival leads the free registers by the gate and the tree below it, within
# 10 ps.
set gate_tap_tolerance 10
set gate_tap_reach 40
set gate_taps_per_net 8
set gate_tap_buffer BUFx12f_ASAP7_75t_SL
set gate_pad_buffer BUFx4_ASAP7_75t_L
# A clock pin over 310 ps of slew at SS on the routed database gets a buffer
# halfway along its branch. Sign-off's limit is 320 ps, and at such a pin it
# read 5 ps above the router.
set clock_branch_slew 310
set clock_branch_buffer BUFx12f_ASAP7_75t_SL
# In shift the root muxes are moved until each tree's mean arrival is within
# 10 ps of core_clk's.
set shift_align_tolerance 10

# Hold
# Hold repair may use the HB delay cells, which the list above bars.
set hold_delay_cells {HB*xp67_ASAP7*}
set hold_margin 5

# Layers
set signal_layers M2-M7
set clock_layers M4-M7
set supply_layers {M8 M9}
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}

# Routing
# A quarter of each layer's tracks is kept back at global route, as the
# platform does, for pin access and the detailed router's detours.
set routing_adjustment 0.25
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Floorplan targets
set utilization 0.63
set aspect_ratio 1.5

# Scan
# Synchronizer stages keep their plain flops. They are found by the stage
# names of the two synchronizer wrappers.
set synchronizer_stages {meta q held}
set scan_enable_port scan_en

# core_clk comes first, as the main clock of the chains: only its crossings
# with each other clock are bounded in func. DLLx1 is open while its clock
# is low.
set scan_clock_nets [dict create \
  core_clk u_core_clk_mux.clk_out \
  phy_rx_clk u_phy_rx_clk_mux.clk_out \
  phy_tx_clk u_phy_tx_clk_mux.clk_out \
  afu_clk u_afu_clk_mux.clk_out \
  reg_clk u_reg_clk_mux.clk_out]
set chain_inputs {}
set chain_outputs {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend chain_inputs "scan_in\[$chain\]"
  lappend chain_outputs "scan_out\[$chain\]"
}
set scan_lockup_cell DLLx1_ASAP7_75t_L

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
set port_buffer BUFx2_ASAP7_75t_R
set clock_port_buffer BUFx6f_ASAP7_75t_L
