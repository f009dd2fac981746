# Clock arrival at every sink of the five trees, at every corner

source $::env(SCRIPTS_DIR)/open_layout.tcl

# The clock pins below a root net, found through buffers and inverters,
# each with its kind. Macro pins are found by master, because the SRAM views
# don't mark their cells as macros and their write clocks as register clocks.
proc tree_sinks {tree root_name} {
  set root [get_nets -quiet $root_name]
  if {$root eq ""} {
    error "no root net $root_name for $tree"
  }
  set sinks {}
  set seen [dict create [get_full_name $root] 1]
  set front [list $root]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {$master in $::macro_masters} {
          lappend sinks [list $pin macro]
          continue
        }
        if {[get_property $pin is_register_clock]} {
          lappend sinks [list $pin register]
          continue
        }
        if {![regexp {^(BUF|INV|CKINV|CKBUF|HB)} $master]} {
          puts "OTHER\t$tree\t[get_full_name $pin]\t$master"
          continue
        }
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          set child [get_nets -quiet -of_objects $output]
          if {$child ne "" && ![dict exists $seen [get_full_name $child]]} {
            dict set seen [get_full_name $child] 1
            lappend next $child
          }
        }
      }
    }
    set front $next
  }
  return $sinks
}

set corners $::env(CORNERS)
puts "CORNERS\t[join $corners \t]"

foreach clock [all_clocks] {
  puts "CLOCK\t[get_name $clock]\t[format %.3f [expr {[lindex [$clock waveform] 0] * 1e12}]]"
  foreach pin [all_registers -clock $clock -clock_pins] {
    puts "REGISTER\t[get_name $clock]\t[get_full_name $pin]"
  }
}

# Sinks and their arrivals
foreach tree $::env(TREES) root_name $::env(ROOT_NETS) {
  set sinks [tree_sinks $tree $root_name]
  puts "ROOT\t$tree\t$root_name\t[llength $sinks]"
  foreach sink $sinks {
    lassign $sink pin kind
    set name [get_full_name $pin]
    puts "SINK\t$tree\t$kind\t$name"
    foreach corner $corners {
      with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
      puts "ARRIVAL\t$corner\t$name\t[join [split [string trim $text] \n] { ; }]"
    }
  }
}
puts "END"
