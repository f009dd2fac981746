# Clock gate helpers

proc clock_gates {} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  return $gates
}

# Registers on a gate's output net, through the buffers below it
proc gate_registers {gate} {
  set registers {}
  set front [list [[$gate findITerm GCLK] getNet]]
  while {$front ne {}} {
    set next {}
    foreach net $front {
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|CKBUF|HB)} $master]} {
          lappend next [[$inst findITerm Y] getNet]
        } elseif {[regexp {^(SDFH|DFF)} $master]} {
          lappend registers $inst
        }
      }
    }
    set front $next
  }
  return $registers
}

# Each gate goes to the centre of its registers, ahead of legalization
proc place_gates_at_banks {} {
  set moved 0
  foreach gate [clock_gates] {
    set registers [gate_registers $gate]
    if {$registers eq {}} {
      error "clock gate [$gate getName] drives no register"
    }
    set sum_x 0
    set sum_y 0
    foreach register $registers {
      lassign [$register getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    $gate setLocation [expr {$sum_x / [llength $registers]}] [expr {$sum_y / [llength $registers]}]
    incr moved
  }
  puts "clock gates: $moved placed at the centres of their banks"
}

# Takes each gate's clock pin off its tree, so that the tree is built for the
# free registers alone. Returns {gate root_net} pairs.
proc detach_gate_clock_pins {} {
  set detached {}
  foreach gate [clock_gates] {
    set iterm [$gate findITerm CLK]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "clock gate [$gate getName] has no clock"
    }
    lappend detached [list [$gate getName] [$net getName]]
    $iterm disconnect
  }
  return $detached
}

# Mean arrival at a sample of the free registers of each clock
proc free_register_means {clock_nets clock_of} {
  set block [ord::get_db_block]
  set gated [dict create]
  foreach gate [clock_gates] {
    foreach register [gate_registers $gate] {
      dict set gated [$register getName] 1
    }
  }
  set pins [dict create]
  foreach inst [$block getInsts] {
    if {![regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || ![dict exists $clock_of [$net getName]]} {
      continue
    }
    if {[dict exists $gated [$inst getName]]} {
      continue
    }
    dict lappend pins [dict get $clock_of [$net getName]] [$inst getName]/CLK
  }
  set means [dict create]
  dict for {clock names} $pins {
    set step [expr {max(1, [llength $names] / 200)}]
    set sample {}
    for {set index 0} {$index < [llength $names]} {incr index $step} {
      lappend sample [get_pins [lindex $names $index]]
    }
    dict set means $clock [mean_arrival $sample]
  }
  return $means
}

# Hangs the detached gates back on their trees. The gates of one bank made
# in a loop (the four read-ahead entries, say) form a group behind one tap
# buffer, and the tree builder builds the tree from that buffer to their
# clock pins, balanced over the registers behind them, so that a group
# loads its clock's tree with one pin. A gate of its own hangs on the tree
# itself. The registers behind each tap should arrive with the free
# registers of their clock, so the tap goes on the tree net whose arrival
# leads that mean by the tap's tree, the gate and the tree below the gate.
# The first pass takes a lone gate as a buffer with 60 ps more and a group
# as one with 100 ps more; three passes then move each tap that landed more
# than `tolerance` off, correcting its estimate by what the pass before
# missed.
proc tap_clock_gates {detached clock_nets tolerance reach limit buffer_master cts_options pad_master} {
  set block [ord::get_db_block]
  set clock_by_root [dict create]
  dict for {clock root} $clock_nets {
    dict set clock_by_root $root $clock
  }

  # Groups: a gate's name without its loop indices, and its clock
  set groups [dict create]
  foreach item $detached {
    lassign $item name root_name
    set clock [dict get $clock_by_root $root_name]
    regsub -all {\\?\[\d+\\?\]} $name {} group
    dict lappend groups [list $group $clock $root_name] [$block findInst $name]
  }

  # Tap buffers and their trees, built while each hangs on its clock's root
  set taps {}
  set tap_nets {}
  set buffers 0
  dict for {key gates} $groups {
    lassign $key group clock root_name
    if {[llength $gates] == 1} {
      set input [[lindex $gates 0] findITerm CLK]
      lassign [$input getAvgXY] found x y
      lappend taps [list $input $gates $clock $x $y 60.0]
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach gate $gates {
      lassign [[$gate findITerm CLK] getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $gates]}]
    set y [expr {$sum_y / [llength $gates]}]
    set name "clock_gate_tap_[incr buffers]"
    set tap [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_master] $name]
    $tap setLocation $x $y
    $tap setPlacementStatus PLACED
    [$tap findITerm A] connect [$block findNet $root_name]
    set tap_net [odb::dbNet_create $block "${name}_net"]
    $tap_net setSigType CLOCK
    [$tap findITerm Y] connect $tap_net
    foreach gate $gates {
      [$gate findITerm CLK] connect $tap_net
    }
    lappend tap_nets [$tap_net getName]
    lappend taps [list [$tap findITerm A] $gates $clock $x $y 100.0]
  }
  if {$tap_nets ne {}} {
    clock_tree_synthesis -clk_nets $tap_nets {*}$cts_options
  }
  foreach item $taps {
    [lindex $item 0] disconnect
  }

  # Candidates and aims, from the trees without the gates
  set clock_of [clock_of_nets $clock_nets]
  set depths [tree_depths $clock_nets]
  set candidates [dict create]
  dict for {clock root} $clock_nets {
    dict set candidates $clock [tap_candidates $clock $clock_of $depths]
  }
  estimate_parasitics -placement
  set aims [free_register_means $clock_nets $clock_of]

  set used [dict create]
  set placed {}
  foreach item $taps {
    lassign $item input gates clock x y correction
    set aim [dict get $aims $clock]
    lassign [gate_tap [[$input getInst] getName] [dict get $candidates $clock] $aim $x $y $correction $reach \
      $tolerance $used $limit] net estimate
    dict incr used [$net getName]
    $input connect $net
    lappend placed [list $input $gates $clock $aim $estimate $correction $x $y]
  }
  set taps $placed

  set moved 0
  for {set pass 1} {$pass <= 3} {incr pass} {
    estimate_parasitics -placement
    set next {}
    foreach item $taps {
      lassign $item input gates clock aim estimate correction x y
      set registers {}
      foreach gate $gates {
        lappend registers {*}[gate_registers $gate]
      }
      set arrival [mean_arrival [lmap register $registers {get_pins [$register getName]/CLK}]]
      puts [format "clock gates: pass %d, %s on %s, registers %.1f ps against %.1f" $pass \
        [[$input getInst] getName] [[$input getNet] getName] $arrival $aim]
      if {abs($arrival - $aim) > $tolerance} {
        dict incr used [[$input getNet] getName] -1
        set correction [expr {$correction + $arrival - $estimate}]
        lassign [gate_tap [[$input getInst] getName] [dict get $candidates $clock] $aim $x $y $correction $reach \
          $tolerance $used $limit] net estimate
        dict incr used [$net getName]
        $input connect $net
        incr moved
      }
      lappend next [list $input $gates $clock $aim $estimate $correction $x $y]
    }
    set taps $next
  }
  estimate_parasitics -placement
  puts "clock gates: [llength $detached] gates on [llength $taps] taps ($buffers tap buffers with their trees),\
    $moved moves in three correcting passes"

  # Padding
  # The nets of a tree lie a buffer level (about 50 ps) apart, so a tap that
  # still lands late moves up to the next earlier net, and one that lands
  # early gets a chain of pad buffers ahead of it. A second round corrects a
  # chain that missed by more than the delay that the first round showed a
  # pad buffer, since a change by one buffer would miss by as much.
  set step 20.0
  set before [dict create]
  estimate_parasitics -placement
  foreach item $taps {
    lassign $item input gates clock aim
    set arrival [tap_arrival $gates]
    if {$arrival > $aim + $tolerance} {
      set current_arrival [net_arrival [$input getNet]]
      set best ""
      foreach candidate [dict get $candidates $clock] {
        lassign $candidate net net_arrival
        if {$net_arrival < $current_arrival - 5.0 && ($best eq "" || $net_arrival > [lindex $best 1])} {
          set best $candidate
        }
      }
      if {$best ne ""} {
        $input connect [lindex $best 0]
        estimate_parasitics -placement
        set arrival [tap_arrival $gates]
      }
    }
    set count [expr {round(($aim - $arrival) / $step)}]
    if {[pad_tap $input $count $pad_master] > 0} {
      dict set before [[$input getInst] getName] [list $arrival $count]
    }
  }
  estimate_parasitics -placement
  set delays {}
  foreach item $taps {
    lassign $item input gates
    set name [[$input getInst] getName]
    if {[dict exists $before $name]} {
      lassign [dict get $before $name] arrival count
      lappend delays [expr {([tap_arrival $gates] - $arrival) / $count}]
    }
  }
  if {$delays ne {}} {
    set step [expr {max(5.0, [::tcl::mathop::+ {*}$delays] / [llength $delays])}]
  }
  set changed 0
  foreach item $taps {
    lassign $item input gates clock aim
    set error [expr {$aim - [tap_arrival $gates]}]
    if {abs($error) > max($tolerance, $step)} {
      incr changed [pad_tap $input [expr {round($error / $step)}] $pad_master]
    }
  }
  puts [format "clock gates: %d taps padded, %.1f ps a pad buffer, %d changed in a second round" \
    [dict size $before] $step $changed]
  estimate_parasitics -placement
  foreach item $taps {
    lassign $item input gates clock aim
    puts [format "clock gates: %s on %s after %d pad buffers, registers %.1f ps against %.1f" \
      [[$input getInst] getName] [[lindex [concat [pad_chain $input] [list [$input getInst]]] end] getName] \
      [llength [pad_chain $input]] [tap_arrival $gates] $aim]
  }
}

proc tap_arrival {gates} {
  set registers {}
  foreach gate $gates {
    lappend registers {*}[gate_registers $gate]
  }
  return [mean_arrival [lmap register $registers {get_pins [$register getName]/CLK}]]
}

proc net_arrival {net} {
  set driver [$net getFirstOutput]
  return [clock_arrival [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]]
}

# Pad buffers ahead of a tap's input, from the nearest one up
proc pad_chain {input} {
  set chain {}
  set net [$input getNet]
  while {1} {
    set driver [[$net getFirstOutput] getInst]
    if {![string match clock_gate_pad_* [$driver getName]]} {
      break
    }
    lappend chain $driver
    set net [[$driver findITerm A] getNet]
  }
  return $chain
}

# Sets the chain ahead of a tap's input to `count` more pad buffers than it
# has (fewer where negative), beside the input. Returns the buffers added or
# removed.
proc pad_tap {input count master_name} {
  set block [ord::get_db_block]
  set chain [pad_chain $input]
  set wanted [expr {max(0, [llength $chain] + $count)}]
  set changed [expr {abs($wanted - [llength $chain])}]
  if {$changed == 0} {
    return 0
  }
  if {$chain eq {}} {
    set source [$input getNet]
  } else {
    set source [[[lindex $chain end] findITerm A] getNet]
  }
  foreach pad $chain {
    set output [[$pad findITerm Y] getNet]
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $output
  }
  lassign [$input getAvgXY] found x y
  set master [[ord::get_db] findMaster $master_name]
  set net $source
  for {set index 0} {$index < $wanted} {incr index} {
    set pad [odb::dbInst_create $block $master [clock_pad_name]]
    $pad setLocation $x $y
    $pad setPlacementStatus PLACED
    [$pad findITerm A] connect $net
    set net [odb::dbNet_create $block "[$pad getName]_net"]
    $net setSigType CLOCK
    [$pad findITerm Y] connect $net
  }
  $input connect $net
  return $changed
}

proc clock_pad_name {} {
  global clock_pad_count
  if {![info exists clock_pad_count]} {
    set clock_pad_count 0
  }
  return "clock_gate_pad_[incr clock_pad_count]"
}

# The tap of best_tap, with a reach four times wider where nothing lies
# within the first
proc gate_tap {name candidates aim x y correction reach tolerance used limit} {
  if {[catch {best_tap $candidates $aim $x $y $correction $reach $tolerance $used $limit} tap]} {
    if {[catch {best_tap $candidates $aim $x $y $correction [expr {4 * $reach}] $tolerance $used $limit} tap]} {
      error "no tree net within reach of the clock gate $name at $x $y ([llength $candidates] candidates)"
    }
  }
  return $tap
}

# Each gate with the arrival at its registers against the free registers'
# mean, at the slow corner in func.
proc report_gate_arrivals {clock_nets file_name} {
  set clock_of [clock_of_nets $clock_nets]
  set means [free_register_means $clock_nets $clock_of]
  set out [open $file_name w]
  puts $out [format "%-64s %-11s %9s %9s %9s %8s" gate clock gate_ps regs_ps free_ps off_ps]
  foreach gate [clock_gates] {
    set net [[$gate findITerm CLK] getNet]
    set clock [dict get $clock_of [$net getName]]
    set registers [gate_registers $gate]
    set arrival [mean_arrival [lmap register $registers {get_pins [$register getName]/CLK}]]
    set gate_arrival [clock_arrival [get_pins [$gate getName]/CLK]]
    set free [dict get $means $clock]
    puts $out [format "%-64s %-11s %9.1f %9.1f %9.1f %8.1f" [string map {\\ {}} [$gate getName]] $clock \
      $gate_arrival $arrival $free [expr {$arrival - $free}]]
  }
  close $out
}
