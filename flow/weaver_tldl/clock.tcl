# weaver_tldl clock trees: five trees from the root muxes, macro clock taps, hold repair

source $::env(FLOW_DIR)/weaver_tldl/setup.tcl
source $::env(FLOW_DIR)/lib/stage.tcl
source $::env(FLOW_DIR)/lib/clock.tcl
source $::env(FLOW_DIR)/lib/scan.tcl
source $::env(FLOW_DIR)/lib/report.tcl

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
# first of them instead, which shortens shift's longest tree and brings it
# nearer the others.
set core_root [[ord::get_db_block] findNet [dict get $scan_clock_nets core_clk]]
hang_on_tree_root scan_clk [[[$core_root getFirstOutput] getInst] getName]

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
