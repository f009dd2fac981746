# weaver_tldl clock trees: five trees from the root muxes, macro clock taps, hold repair

source $::env(FLOW_DIR)/weaver_tldl/setup.tcl
source $::env(FLOW_DIR)/lib/stage.tcl
source $::env(FLOW_DIR)/lib/clock.tcl
source $::env(FLOW_DIR)/lib/scan.tcl
source $::env(FLOW_DIR)/lib/report.tcl
source $::env(FLOW_DIR)/lib/gates.tcl
source $::env(FLOW_DIR)/lib/shift.tcl

open_stage place
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Macro clock pins off the register trees
# The tree builder would balance the macros against the registers. They are
# hung back after it, ahead of their registers.
set detached [detach_macro_clock_pins]
puts "clock: [llength $detached] macro clock pins detached"

# Trees
# Each tree starts at its root mux, and the pin nets ahead of the muxes are
# left alone. LVT buffers build the trees, with SLVT kept in reserve.
# Options that only the router's own tree builder knows (a skew bound, for
# one) come from the tool include.
set tool_options {}
if {[info exists ::env(PNR_CTS_OPTIONS)]} {
  set tool_options $::env(PNR_CTS_OPTIONS)
}

# Trees below the clock gates
# Each gate's tree is built on its own, while the gate still hangs on its
# clock's root, and the gates then come off the roots so that the five
# trees are built for the free registers alone. The gates go back on later,
# each where its registers arrive with the free ones.
set gate_nets [lmap gate [clock_gates] {[[$gate findITerm GCLK] getNet] getName}]
if {$gate_nets ne {}} {
  clock_tree_synthesis -clk_nets $gate_nets -buf_list $clock_buffers \
    -sink_clustering_size 30 -sink_clustering_max_diameter 60 -apply_ndr none {*}$tool_options
}
set detached_gates [detach_gate_clock_pins]
puts "clock: [llength $detached_gates] clock gates detached"

clock_tree_synthesis -clk_nets [dict values $scan_clock_nets] \
  -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size 30 -sink_clustering_max_diameter 60 \
  -apply_ndr none {*}$tool_options
set_propagated_clock [all_clocks]

# scan_clk to the root muxes
# Synthesis left a chain of inverters on scan_clk. It is rebuilt as a tree
# of its own in shift, where the builder delays the shorter trees behind
# their muxes to meet the longest, so that the five trees shift together.
# It also evens out the functional trees below the muxes, so this comes
# before the macro taps, which are placed against the trees as they stand.
set ::clock_tree_built 1
read_timing_modes
strip_port_buffers scan_clk
set_mode shift
clock_tree_synthesis -clk_nets scan_clk -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -apply_ndr none {*}$tool_options
set_mode func

# The core_clk tree is the longest behind its mux, and the balanced scan_clk
# tree put three buffer levels ahead of it. Its mux takes scan_clk from the
# port's own net instead, which shortens shift's longest tree; scan_clk
# enters beside that mux. The few scan_clk buffers go to SLVT, and the four
# other muxes move up their branches of the scan_clk tree until their
# registers arrive with core_clk's. That leaves every tree over 35 ps short
# of the insertion limit in shift, room that the clock gates need.
set core_root [[ord::get_db_block] findNet [dict get $scan_clock_nets core_clk]]
hang_on_port scan_clk [[[$core_root getFirstOutput] getInst] getName]
port_tree_to_slvt scan_clk
estimate_parasitics -placement
set shift_aim [mean_arrival_in [tree_registers $core_root 200] shift_SS]
align_shift_roots scan_clk [dict remove $scan_clock_nets core_clk] $shift_aim $shift_align_tolerance shift_SS

# core_clk trunk
# The trunk runs from the root mux at the southwest corner across the block,
# so its nets down to the second level get double width and spacing.
create_ndr -name clock_trunk -width {M4:M7 *2} -spacing {M4:M7 *2}
set trunk_nets {}
set front [list [[ord::get_db_block] findNet [dict get $scan_clock_nets core_clk]]]
for {set level 0} {$level < $trunk_levels} {incr level} {
  set next {}
  foreach net $front {
    lappend trunk_nets [$net getName]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
        set output [[$iterm getInst] findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend next [$output getNet]
        }
      }
    }
  }
  set front $next
}
foreach name $trunk_nets {
  assign_ndr -ndr clock_trunk -net $name
}
puts "clock trunk: [llength $trunk_nets] nets of core_clk with double width and spacing"

# Macro clock taps
estimate_parasitics -placement
tap_macro_clock_pins $detached $scan_clock_nets $macro_clock_lead $macro_clock_tolerance \
  $macro_clock_reach $macro_clock_taps_per_net $macro_clock_buffer

# Clock gates back on their trees
# The macro taps come first: a net that a gate loads is no candidate for a
# macro tap.
tap_clock_gates $detached_gates $scan_clock_nets $gate_tap_tolerance $gate_tap_reach $gate_taps_per_net \
  $gate_tap_buffer [list -buf_list $clock_buffers -sink_clustering_size 30 -sink_clustering_max_diameter 60 \
  -apply_ndr none {*}$tool_options] $gate_pad_buffer

# Port delays from the built trees
# The AFU and configuration budgets count from the mean clock arrival at
# their registers, which the constraints read once the trees exist. Shift
# joins the five trees on scan_clk, so it is timed beside func and has hold
# paths of its own between the trees.
read_timing_modes
estimate_parasitics -placement

# Setup repair
repair_timing -setup
detailed_placement

# Hold repair in both modes
# The HB delay cells are freed for hold alone.
unset_dont_use $hold_delay_cells
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_delay_cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement

save_stage cts
write_scan_chains $scan_clock_nets $chain_inputs $chain_outputs $::env(PNR_DIR)/scan_chains.txt

# Trees and timing
report_stage_timing $::env(PNR_DIR)/cts
report_macro_clock_leads $scan_clock_nets $::env(PNR_DIR)/cts_macro_leads.rpt
report_gate_arrivals $scan_clock_nets $::env(PNR_DIR)/cts_gates.rpt
