# Shift clock roots

# Moves each root mux's shift clock pins up the port's tree, along their own
# branch, to the net that brings the mean arrival at its registers nearest
# `aim`, and removes the buffers left driving nothing. The tree builder
# balances the five trees in shift to the longest of them as it stood before
# the core_clk mux moved up, which leaves the other four later than core_clk.
# A net nearer the port can reach the mux over a longer wire, so two more
# passes correct each choice by the wire that the pass before found.
proc align_shift_roots {port clock_nets aim tolerance scene} {
  set block [ord::get_db_block]
  set tree_nets [dict create]
  foreach item [port_tree_nets_plain $port] {
    dict set tree_nets [[lindex $item 1] getName] 1
  }

  # Each mux's pins on the tree, and the branch from the first pin's net up
  # to the port
  set pins [dict create]
  set branches [dict create]
  dict for {clock root_name} $clock_nets {
    set mux [[[$block findNet $root_name] getFirstOutput] getInst]
    foreach iterm [$mux getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && $net ne "NULL" && [dict exists $tree_nets [$net getName]]} {
        dict lappend pins $clock $iterm
      }
    }
    if {![dict exists $pins $clock]} {
      error "no pin of the $clock root mux hangs on the $port tree"
    }
    set branch {}
    set net [[lindex [dict get $pins $clock] 0] getNet]
    while {[dict exists $tree_nets [$net getName]]} {
      lappend branch $net
      set net [[[[$net getFirstOutput] getInst] findITerm A] getNet]
    }
    dict set branches $clock $branch
  }

  puts [format "shift aim %.1f ps" $aim]
  for {set pass 1} {$pass <= 3} {incr pass} {
    estimate_parasitics -placement
    dict for {clock root_name} $clock_nets {
      set current [[lindex [dict get $pins $clock] 0] getNet]
      set mean [mean_arrival_in [tree_registers [$block findNet $root_name] 200] $scene]
      if {abs($mean - $aim) <= $tolerance} {
        puts [format "%s: pass %d, shift mean %.1f ps on %s" $clock $pass $mean [$current getName]]
        continue
      }
      set arrivals [dict create]
      foreach net [dict get $branches $clock] {
        set driver [[$net getFirstOutput] getInst]
        dict set arrivals [$net getName] [clock_arrival [get_pins [$driver getName]/Y] $scene]
      }
      set offset [expr {$mean - [dict get $arrivals [$current getName]]}]
      set best $current
      foreach net [dict get $branches $clock] {
        set estimate [expr {[dict get $arrivals [$net getName]] + $offset}]
        if {abs($estimate - $aim) < abs([dict get $arrivals [$best getName]] + $offset - $aim)} {
          set best $net
        }
      }
      foreach iterm [dict get $pins $clock] {
        $iterm connect $best
      }
      puts [format "%s: pass %d, shift mean %.1f ps on %s, moved to %s" $clock $pass $mean [$current getName] \
        [$best getName]]
    }
  }
  remove_idle_buffers $port
  estimate_parasitics -placement
}

# Up to `count` register clock pins below a net, through buffers and inverters
proc tree_registers {net count} {
  set pins {}
  set front [list $net]
  while {$front ne {} && [llength $pins] < $count} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|CKINV|CKBUF|HB)} $master]} {
          lappend next [[$inst findITerm Y] getNet]
        } elseif {[string match ICG* $master]} {
          lappend next [[$inst findITerm GCLK] getNet]
        } elseif {[regexp {^(SDFH|DFF)} $master]} {
          lappend pins [get_pins [$inst getName]/CLK]
        }
      }
    }
    set front $next
  }
  return $pins
}

proc mean_arrival_in {pins scene} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [clock_arrival $pin $scene]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Buffers of the port's tree whose outputs drive nothing
proc remove_idle_buffers {port} {
  set block [ord::get_db_block]
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach item [port_tree_nets_plain $port] {
      lassign $item inst net
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        set found 1
      }
    }
  }
  puts "$port: $removed idle buffers removed"
}

proc port_tree_nets_plain {port} {
  set block [ord::get_db_block]
  set items {}
  set front [list [[$block findBTerm $port] getNet]]
  while {$front ne {}} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
          set inst [$iterm getInst]
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend items [list $inst $output]
            lappend next $output
          }
        }
      }
    }
    set front $next
  }
  return $items
}

# Moves the pins of one cell that hang on the tree below a port onto the
# port's own net
proc hang_on_port {port inst_name} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $port] getNet]
  set tree_nets [dict create]
  foreach item [port_tree_nets_plain $port] {
    dict set tree_nets [[lindex $item 1] getName] 1
  }
  set moved 0
  foreach iterm [[$block findInst $inst_name] getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && [dict exists $tree_nets [$net getName]]} {
      $iterm connect $port_net
      incr moved
    }
  }
  puts "$inst_name: $moved pins moved onto the $port net"
}

# The buffers of the port's tree as the given master
proc port_tree_buffers_to {port master} {
  set db [ord::get_db]
  set swapped 0
  foreach item [port_tree_nets_plain $port] {
    set inst [lindex $item 0]
    if {[[$inst getMaster] getName] ne $master} {
      $inst swapMaster [$db findMaster $master]
      incr swapped
    }
  }
  puts "$port: $swapped tree buffers made $master"
}

# The buffers of the port's tree in their SLVT flavour, which has the same
# footprint
proc port_tree_to_slvt {port} {
  set db [ord::get_db]
  set swapped 0
  foreach item [port_tree_nets_plain $port] {
    set inst [lindex $item 0]
    set name [[$inst getMaster] getName]
    if {[regsub {_ASAP7_75t_[LR]$} $name _ASAP7_75t_SL fast]} {
      $inst swapMaster [$db findMaster $fast]
      incr swapped
    }
  }
  puts "$port: $swapped tree buffers in SLVT"
}
