# Layout, constraints and parasitics of one mode, for the target checks

source $::env(FLOW_SETUP)

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $lef_dir/$macro.lef
}
read_def $::env(LAYOUT_DEF)

# Constraints
# With the tree built, the port budgets count from the mean clock arrival at
# the registers, as the clock tree stage reads them.
set ::clock_tree_built $::env(CLOCK_TREE_BUILT)
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Parasitics
if {$::env(SPEF_FILES) eq ""} {
  set_wire_values $platform
  estimate_parasitics -placement
  puts "PARASITICS\tplacement estimate"
} else {
  foreach word $::env(SPEF_FILES) {
    set split [string first = $word]
    set corner [string range $word 0 [expr {$split - 1}]]
    set file [string range $word [expr {$split + 1}] end]
    if {$corner eq "*"} {
      read_spef $file
    } else {
      read_spef -corner $corner $file
    }
  }
  puts "PARASITICS\tSPEF $::env(SPEF_FILES)"
}
