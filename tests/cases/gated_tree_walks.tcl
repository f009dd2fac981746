# Scan swap, chains and tree walks on the gated tree case

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
define_corners SS
foreach vt {LVT RVT} {
  foreach group {AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz
                 OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[subst $group]
  }
}
read_def $::env(CASE_DEF)

source $::env(FLOW_DIR)/lib/scan.tcl
source $::env(FLOW_DIR)/lib/clock.tcl

# In openroad the braced report inside clock_arrival comes back empty, so
# the candidates' arrivals are read with a list command here
proc clock_arrival {pin {scene SS}} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {[regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  error "no rising clock arrival at [get_full_name $pin]"
}
set block [ord::get_db_block]
set clock_nets [dict create \
  core_clk u_core_clk_mux.clk_out \
  phy_rx_clk u_phy_rx_clk_mux.clk_out \
  phy_tx_clk u_phy_tx_clk_mux.clk_out \
  afu_clk u_afu_clk_mux.clk_out \
  reg_clk u_reg_clk_mux.clk_out]

# Scan swap
# The swap makes new cells at the origin. Placement would spread them, so
# they go back to the places of the flops they replace.
set places [dict create]
foreach inst [$block getInsts] {
  dict set places [$inst getName] [$inst getLocation]
}
swap_scan_flops {meta q held} scan_en
foreach inst [$block getInsts] {
  $inst setLocation {*}[dict get $places [$inst getName]]
  $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
  set enable [$inst findITerm SE]
  if {$enable ne "NULL" && [$enable getNet] ne "NULL"} {
    puts "ENABLE\t[$inst getName]\t[[$inst getMaster] getName]\t[[$enable getNet] getName]"
  }
}

# Chains
stitch_scan_chains $clock_nets {scan_in[0]} {scan_out[0]} DLLx1_ASAP7_75t_L
write_scan_chains $clock_nets {scan_in[0]} {scan_out[0]} $::env(OUTPUT_DIR)/scan_chains.txt
write_def $::env(OUTPUT_DIR)/gated_tree_scan.def

# Walks
create_clock -name core_clk -period 740.7 [get_ports core_clk]
set_case_analysis 0 [get_ports scan_mode]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set clock_of [clock_of_nets $clock_nets]
dict for {net clock} $clock_of {
  puts "CLOCK_OF\t$net\t$clock"
}
set depths [tree_depths $clock_nets]
dict for {net depth} $depths {
  puts "DEPTH\t$net\t$depth"
}
foreach candidate [tap_candidates core_clk $clock_of $depths] {
  puts "CANDIDATE\t[[lindex $candidate 0] getName]"
}
set registers [macro_registers [$block findInst enable_driver] core_clk $clock_of]
puts "ENABLE_REGISTERS\t[llength $registers]\t[lmap pin $registers {get_full_name $pin}]"
puts "END"
