# Clock tree helpers

# Takes every clock pin of the block instances off its net, so that the tree
# is built for the registers alone. Returns {instance pin net} triples.
proc detach_macro_clock_pins {} {
  set block [ord::get_db_block]
  set detached {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "CLOCK" && ![regexp {clk$} [[$iterm getMTerm] getName]]} {
        continue
      }
      lappend detached [list [$inst getName] [$iterm getMTerm] [$net getName]]
      $iterm disconnect
    }
  }
  return $detached
}

# Takes out the buffers and inverters between a clock port and the cells it
# feeds, so that the tree builder can start afresh from the port. An odd
# count of inverters on the way to any pin is an error.
proc strip_port_buffers {port} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $port] getNet]
  set cells {}
  set pins {}
  set front [list [list $port_net 0]]
  while {$front ne {}} {
    set next {}
    foreach item $front {
      lassign $item net inverted
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV)} $master]} {
          lappend cells $inst
          lappend next [list [[$inst findITerm Y] getNet] [expr {$inverted ^ [string match INV* $master]}]]
        } elseif {$inverted} {
          error "$port reaches [$inst getName] inverted"
        } else {
          lappend pins $iterm
        }
      }
    }
    set front $next
  }
  foreach iterm $pins {
    $iterm connect $port_net
  }
  foreach inst $cells {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  puts "$port: [llength $cells] buffers and inverters taken out ahead of [llength $pins] pins"
}

# The clock of every net in the buffer trees below the given root nets. A
# clock gate's output net belongs to the tree of its clock pin.
proc clock_of_nets {clock_nets} {
  set block [ord::get_db_block]
  set clock_of [dict create]
  dict for {clock root} $clock_nets {
    set front [list [$block findNet $root]]
    while {$front ne {}} {
      set next {}
      foreach net $front {
        dict set clock_of [$net getName] $clock
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          set inst [$iterm getInst]
          set master [[$inst getMaster] getName]
          if {[string match ICG* $master]} {
            set gated [[$inst findITerm GCLK] getNet]
            if {[[$iterm getMTerm] getName] eq "CLK" && $gated ne "NULL"} {
              lappend next $gated
            }
            continue
          }
          if {![regexp {^(BUF|CKBUF|HB)} $master]} {
            continue
          }
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
      set front $next
    }
  }
  return $clock_of
}

# The depth in tree cells (buffers and clock gates) of every net in the
# trees below the given root nets.
proc tree_depths {clock_nets} {
  set block [ord::get_db_block]
  set depths [dict create]
  dict for {clock root} $clock_nets {
    set front [list [$block findNet $root]]
    set depth 0
    while {$front ne {}} {
      set next {}
      foreach net $front {
        dict set depths [$net getName] $depth
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          set master [[[$iterm getInst] getMaster] getName]
          set output ""
          if {[regexp {^(BUF|CKBUF)} $master]} {
            set output [[$iterm getInst] findITerm Y]
          } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
            set output [[$iterm getInst] findITerm GCLK]
          }
          if {$output ne "" && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
      set front $next
      incr depth
    }
  }
  return $depths
}

# Registers of the given clock that reach a macro's inputs or are reached
# from its outputs within a few cells of logic, as STA pins of their clock
# inputs.
proc macro_registers {inst clock clock_of {depth 4}} {
  set registers {}
  set seen [dict create]
  set front {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND CLOCK}} {
      lappend front [list [$iterm getNet] [$iterm isOutputSignal]]
    }
  }
  for {set level 0} {$level < $depth && $front ne {}} {incr level} {
    set next {}
    foreach item $front {
      lassign $item net forward
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach other [$net getITerms] {
        if {($forward && ![$other isInputSignal]) || (!$forward && ![$other isOutputSignal])} {
          continue
        }
        set cell [$other getInst]
        set master [$cell getMaster]
        # A gate's enable leads into the clock tree, not to a register
        if {[$master isBlock] || [string match ICG* [$master getName]]} {
          continue
        }
        if {[regexp {^(SDFH|DFF)} [$master getName]]} {
          set clock_net [[$cell findITerm CLK] getNet]
          if {$clock_net ne "NULL" && [dict exists $clock_of [$clock_net getName]]
              && [dict get $clock_of [$clock_net getName]] eq $clock} {
            lappend registers [get_pins [$cell getName]/CLK]
          }
          continue
        }
        foreach pin [$cell getITerms] {
          if {[$pin getNet] ne "NULL" && (($forward && [$pin isOutputSignal]) || (!$forward && [$pin isInputSignal]))} {
            lappend next [list [$pin getNet] $forward]
          }
        }
      }
    }
    set front $next
  }
  return [lsort -unique $registers]
}

# Clock arrival of the rising edge at a pin, midway between early and late,
# by default in the slow corner of the functional mode.
proc clock_arrival {pin {scene SS}} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {[regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  error "no rising clock arrival at [get_full_name $pin]"
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [clock_arrival $pin]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Tree nets of one clock that drive buffers alone, as {net arrival points}
# with the places of the net's pins. The root net carries the whole tree,
# so it is left alone.
proc tap_candidates {clock clock_of depths} {
  set block [ord::get_db_block]
  set candidates {}
  dict for {name net_clock} $clock_of {
    if {$net_clock ne $clock} {
      continue
    }
    set net [$block findNet $name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![dict exists $depths $name] || [dict get $depths $name] == 0} {
      continue
    }

    # Macro clocks stay ungated, so no tap hangs below a clock gate
    set gated 0
    set upper $driver
    while {$upper ne "NULL"} {
      set upper_master [[[$upper getInst] getMaster] getName]
      if {[string match ICG* $upper_master]} {
        set gated 1
        break
      }
      if {![regexp {^(BUF|CKBUF|HB)} $upper_master]} {
        break
      }
      set upper_net [[[$upper getInst] findITerm A] getNet]
      if {$upper_net eq "NULL"} {
        break
      }
      set upper [$upper_net getFirstOutput]
    }
    if {$gated} {
      continue
    }

    set buffers_only 1
    set points {}
    foreach iterm [$net getITerms] {
      lappend points [[$iterm getInst] getLocation]
      if {[$iterm isInputSignal] && ![regexp {^(BUF|CKBUF)} [[[$iterm getInst] getMaster] getName]]} {
        set buffers_only 0
        break
      }
    }
    if {$buffers_only} {
      set arrival [clock_arrival [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]]
      lappend candidates [list $net $arrival $points]
    }
  }
  return $candidates
}

# The candidate whose arrival, with a tap buffer of about 40 ps, its input
# wire at 0.15 ps/um and a correction from an earlier try, lands nearest
# the aim. Only nets with a pin within `reach` of the macro pin count, so
# that no long wire loads the tree, and nets that carry `limit` taps
# already are passed over. The reach doubles, twice at most, while the
# best of them misses the aim by more than `tolerance`.
# Returns {net estimate}.
proc best_tap {candidates aim x y correction reach tolerance used limit} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set best {}
  set best_error 1e18
  for {set round 0} {$round < 3 && ($best eq {} || $best_error > $tolerance)} {incr round} {
    foreach candidate $candidates {
      lassign $candidate net arrival points
      if {[dict exists $used [$net getName]] && [dict get $used [$net getName]] >= $limit} {
        continue
      }
      set distance 1e18
      foreach point $points {
        lassign $point px py
        set distance [expr {min($distance, (abs($px - $x) + abs($py - $y)) / double($dbu))}]
      }
      if {$distance > $reach} {
        continue
      }
      set estimate [expr {$arrival + 40.0 + 0.15 * $distance + $correction}]
      if {abs($estimate - $aim) < $best_error} {
        set best [list $net $estimate]
        set best_error [expr {abs($estimate - $aim)}]
      }
    }
    set reach [expr {2 * $reach}]
  }
  if {$best eq {}} {
    error "no clock net within reach of the macro pin at $x $y"
  }
  return $best
}

# Hangs the detached macro clock pins back on the trees. The macros of one
# unit on one clock whose pins face one channel form a group (the four
# elastic FIFO read ports, say), and each group gets one tap buffer at the
# centre of its pins, which drives them all. The buffer hangs on the tree
# net whose arrival, with the buffer and its wire, lands `lead` ahead of the
# mean arrival at the registers around the group. One tap a group keeps the
# load on the early nets small. A second pass moves each tap that landed
# more than `tolerance` off, correcting its estimate by what the first pass
# missed.
proc tap_macro_clock_pins {detached clock_nets lead tolerance reach limit buffer_master} {
  set block [ord::get_db_block]
  set buffer [[ord::get_db] findMaster $buffer_master]
  set clock_of [clock_of_nets $clock_nets]
  set clock_by_root [dict create]
  dict for {clock root} $clock_nets {
    dict set clock_by_root $root $clock
  }
  set depths [tree_depths $clock_nets]
  set candidates [dict create]
  dict for {clock root} $clock_nets {
    dict set candidates $clock [tap_candidates $clock $clock_of $depths]
  }

  # Groups by unit, clock and channel: pins within 15 um of the first pin
  # of a group, from west to east, share its channel
  set by_unit [dict create]
  foreach item $detached {
    lassign $item inst_name mterm root_name
    set clock [dict get $clock_by_root $root_name]
    set unit [lindex [split $inst_name .] 0]
    set iterm [[$block findInst $inst_name] getITerm $mterm]
    lassign [$iterm getAvgXY] found x y
    dict lappend by_unit [list $unit $clock] [list $x $iterm]
  }
  set dbu [$block getDbUnitsPerMicron]
  set groups [dict create]
  dict for {key pins} $by_unit {
    set channel 0
    set start ""
    foreach pin [lsort -integer -index 0 $pins] {
      lassign $pin x iterm
      if {$start ne "" && $x - $start > 15 * $dbu} {
        incr channel
        set start ""
      }
      if {$start eq ""} {
        set start $x
      }
      dict lappend groups [list {*}$key $channel] $iterm
    }
  }

  set taps {}
  set used [dict create]
  dict for {key iterms} $groups {
    lassign $key unit clock channel
    set registers {}
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
      lappend registers {*}[macro_registers [$iterm getInst] $clock $clock_of]
      lassign [$iterm getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
    }
    if {$registers eq {}} {
      error "no $clock registers around the macros of $unit"
    }
    set x [expr {$sum_x / [llength $iterms]}]
    set y [expr {$sum_y / [llength $iterms]}]
    set aim [expr {[mean_arrival [lsort -unique $registers]] - $lead}]
    lassign [best_tap [dict get $candidates $clock] $aim $x $y 0.0 $reach $tolerance $used $limit] net estimate
    dict incr used [$net getName]

    set name "clock_tap_${unit}_${clock}_$channel"
    set tap [odb::dbInst_create $block $buffer $name]
    $tap setLocation $x $y
    $tap setPlacementStatus PLACED
    [$tap findITerm A] connect $net
    set tap_net [odb::dbNet_create $block "${name}_net"]
    $tap_net setSigType CLOCK
    [$tap findITerm Y] connect $tap_net
    foreach iterm $iterms {
      $iterm connect $tap_net
    }
    lappend taps [list $tap $iterms $clock $aim $estimate $x $y]
  }

  estimate_parasitics -placement
  set moved 0
  foreach item $taps {
    lassign $item tap iterms clock aim estimate x y
    set arrivals [lmap iterm $iterms {clock_arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]}]
    set arrival [expr {[::tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    if {abs($arrival - $aim) <= $tolerance} {
      continue
    }
    set old [[[$tap findITerm A] getNet] getName]
    dict incr used $old -1
    lassign [best_tap [dict get $candidates $clock] $aim $x $y [expr {$arrival - $estimate}] $reach $tolerance \
      $used $limit] net estimate
    dict incr used [$net getName]
    [$tap findITerm A] connect $net
    incr moved
  }
  estimate_parasitics -placement
  puts "clock taps: [llength $detached] macro clock pins in [llength $taps] groups, $moved taps moved in a second pass"
}

# Clock lead of each macro clock pin over the registers at its pins.
proc report_macro_clock_leads {clock_nets file_name} {
  set block [ord::get_db_block]
  set clock_of [clock_of_nets $clock_nets]
  set out [open $file_name w]
  puts $out [format "%-52s %-6s %-11s %9s %9s %7s" macro pin clock macro_ps regs_ps lead_ps]
  set leads {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "CLOCK" && ![regexp {clk$} [[$iterm getMTerm] getName]]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || ![dict exists $clock_of [$net getName]]} {
        continue
      }
      set clock [dict get $clock_of [$net getName]]
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      set arrival [clock_arrival $pin]
      set registers [macro_registers $inst $clock $clock_of]
      if {$registers eq {}} {
        puts $out [format "%-52s %-6s %-11s %9.1f   no registers" [string map {\\ {}} [$inst getName]] \
          [[$iterm getMTerm] getName] $clock $arrival]
        continue
      }
      set mean [mean_arrival $registers]
      set lead [expr {$mean - $arrival}]
      lappend leads $lead
      puts $out [format "%-52s %-6s %-11s %9.1f %9.1f %7.1f" [string map {\\ {}} [$inst getName]] \
        [[$iterm getMTerm] getName] $clock $arrival $mean $lead]
    }
  }
  close $out
  puts [format "macro clock leads: %d pins, %.1f to %.1f ps" [llength $leads] \
    [::tcl::mathfunc::min {*}$leads] [::tcl::mathfunc::max {*}$leads]]
}

# Moves the pins of one cell that hang on the tree below a clock port up to
# the net of the tree's first buffer, so that this cell gets the port's
# clock ahead of the others.
proc hang_on_tree_root {port inst_name} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $port] getNet]
  set root_net ""
  set tree_nets {}
  set front [list $port_net]
  while {$front ne {}} {
    set next {}
    foreach net $front {
      lappend tree_nets [$net getName]
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
          set output [[[$iterm getInst] findITerm Y] getNet]
          if {$net eq $port_net && $root_net eq ""} {
            set root_net $output
          }
          lappend next $output
        }
      }
    }
    set front $next
  }
  if {$root_net eq ""} {
    error "no buffer on $port"
  }
  set moved 0
  foreach iterm [[$block findInst $inst_name] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getName] in $tree_nets} {
      $iterm connect $root_net
      incr moved
    }
  }
  puts "$inst_name: $moved pins moved up to [$root_net getName]"
}
