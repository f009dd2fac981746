# Scan flop swap

# The scan twin of a plain rising-edge flop, or "" for any other cell.
proc scan_twin_of {master} {
  if {[regexp {^DFFHQNx([123])_(ASAP7_75t_[A-Z]+)$} $master -> drive suffix]} {
    return "SDFHx${drive}_$suffix"
  }
  return ""
}

proc split_instance_name {name} {
  set cut [expr {max([string last . $name], [string last / $name])}]
  set parent [string range $name 0 [expr {$cut - 1}]]
  regexp {^[A-Za-z_][A-Za-z0-9_]*} [string range $name [expr {$cut + 1}] end] stage
  return [list $parent $stage]
}

# Replaces every plain flop by its scan twin, with SE on the scan enable and
# SI open until the chains are stitched. Flops of a synchronizer stay plain:
# a synchronizer is an instance whose registers all carry the given stage
# names, the first of them among them.
proc swap_scan_flops {stages scan_enable} {
  set db [ord::get_db]
  set block [ord::get_db_block]

  set stage_names [dict create]
  foreach inst [$block getInsts] {
    if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
      continue
    }
    lassign [split_instance_name [$inst getName]] parent stage
    dict lappend stage_names $parent $stage
  }
  set synchronizers {}
  dict for {parent names} $stage_names {
    set others 0
    foreach name $names {
      if {$name ni $stages} {
        incr others
      }
    }
    if {[lindex $stages 0] in $names && $others == 0} {
      lappend synchronizers $parent
    }
  }

  set enable_net [$block findNet $scan_enable]
  if {$enable_net eq "NULL"} {
    error "no net $scan_enable for the scan enable"
  }
  set swapped 0
  set kept 0
  foreach inst [$block getInsts] {
    set twin [scan_twin_of [[$inst getMaster] getName]]
    if {$twin eq ""} {
      continue
    }
    set name [$inst getName]
    if {[lindex [split_instance_name $name] 0] in $synchronizers} {
      incr kept
      continue
    }
    set scan_inst [odb::dbInst_create $block [$db findMaster $twin] "${name}__scan"]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        [$scan_inst findITerm [[$iterm getMTerm] getName]] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $enable_net
    odb::dbInst_destroy $inst
    $scan_inst rename $name
    incr swapped
  }
  puts "scan swap: $swapped flops swapped, $kept synchronizer flops kept in [llength $synchronizers] synchronizers"
  return $swapped
}

# Scan chains

# Position of a point along a Hilbert curve over an n x n grid (n a power of
# two), so that runs of neighbouring positions stay close on the die.
proc hilbert_position {n x y} {
  set position 0
  for {set s [expr {$n / 2}]} {$s > 0} {set s [expr {$s / 2}]} {
    set rx [expr {($x & $s) > 0}]
    set ry [expr {($y & $s) > 0}]
    incr position [expr {$s * $s * ((3 * $rx) ^ $ry)}]
    if {$ry == 0} {
      if {$rx == 1} {
        set x [expr {$n - 1 - $x}]
        set y [expr {$n - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $position
}

# The net of a port, found by the port first, since repair may rename it,
# then by name; made and joined to the port if there is none.
proc scan_port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $name]
    }
    $bterm connect $net
  }
  return $net
}

# The output net of an instance's pin, made if the pin has none.
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]__$pin"]
    $iterm connect $net
  }
  return $net
}

# Stitches every scan flop with an open SI into chains by location, one
# chain per scan input, all of one length give or take a flop. Each clock's
# flops are taken in Hilbert order over the die. The first clock is the
# main one: each other clock's run is topped up with the main clock's flops
# nearest its end, so that the run ends exactly on a chain boundary, and
# the rest of the main clock follows. A chain therefore crosses trees only
# between the main clock and one other, which the functional constraints
# bound, and there a low-transparent latch on the launching clock holds the
# last bit for half a period.
proc stitch_scan_chains {clock_nets scan_inputs scan_outputs latch_master} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set span [expr {max([$die dx], [$die dy]) / double($dbu)}]
  set grid 1024

  # Scan flops by clock, in Hilbert order
  # The flops behind a clock gate hang on its output net, and belong to the
  # tree of the gate's clock pin.
  set groups [dict create]
  dict for {clock net_name} $clock_nets {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      error "no clock net $net_name"
    }
    set group {}
    set front [list $net]
    while {$front ne {}} {
      set next {}
      foreach tree_net $front {
        foreach iterm [$tree_net getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          set inst [$iterm getInst]
          set master [[$inst getMaster] getName]
          set pin [[$iterm getMTerm] getName]
          if {[string match ICG* $master] && $pin eq "CLK"} {
            set output [$inst findITerm GCLK]
          } elseif {[regexp {^(BUF|CKBUF|HB)} $master]} {
            set output [$inst findITerm Y]
          } else {
            set output ""
          }
          if {$output ne ""} {
            if {[$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
            continue
          }
          if {![string match SDFH* $master] || $pin ne "CLK" || [[$inst findITerm SI] getNet] ne "NULL"} {
            continue
          }
          lassign [$inst getLocation] x y
          set gx [expr {min($grid - 1, int($x / double($dbu) / $span * $grid))}]
          set gy [expr {min($grid - 1, int($y / double($dbu) / $span * $grid))}]
          lappend group [list [hilbert_position $grid $gx $gy] $inst $clock]
        }
      }
      set front $next
    }
    dict set groups $clock [lmap item [lsort -integer -index 0 $group] {lrange $item 1 2}]
  }
  set total 0
  dict for {clock group} $groups {
    incr total [llength $group]
  }
  set count [llength $scan_inputs]
  if {$total < $count} {
    error "$total scan flops for $count chains"
  }
  set cuts {}
  for {set k 0} {$k <= $count} {incr k} {
    lappend cuts [expr {round($k * double($total) / $count)}]
  }

  # Run of flops: each other clock, topped up from the main clock
  set main [lindex [dict keys $clock_nets] 0]
  set pool [dict get $groups $main]
  set flops {}
  foreach clock [lrange [dict keys $clock_nets] 1 end] {
    lappend flops {*}[dict get $groups $clock]
    set boundary $total
    foreach cut $cuts {
      if {$cut >= [llength $flops]} {
        set boundary $cut
        break
      }
    }
    set fill [expr {min($boundary - [llength $flops], [llength $pool])}]
    if {$fill == 0} {
      continue
    }
    lassign [[lindex $flops end 0] getLocation] end_x end_y
    set ranked {}
    set index 0
    foreach item $pool {
      lassign [[lindex $item 0] getLocation] x y
      lappend ranked [list [expr {abs($x - $end_x) + abs($y - $end_y)}] $index]
      incr index
    }
    set taken [lsort -integer [lmap item [lrange [lsort -integer -index 0 $ranked] 0 [expr {$fill - 1}]] {lindex $item 1}]]
    foreach index $taken {
      lappend flops [lindex $pool $index]
    }
    foreach index [lreverse $taken] {
      set pool [lreplace $pool $index $index]
    }
  }
  lappend flops {*}$pool

  # Stitching
  set latch [$db findMaster $latch_master]
  set chains {}
  set latches 0
  for {set k 0} {$k < $count} {incr k} {
    set members [lrange $flops [lindex $cuts $k] [expr {[lindex $cuts [expr {$k + 1}]] - 1}]]
    set port_net [scan_port_net [lindex $scan_inputs $k]]
    set previous_net $port_net
    set previous_clock ""
    set previous_inst ""
    set chain {}
    foreach item $members {
      lassign $item inst clock
      if {$previous_clock ne "" && $clock ne $previous_clock} {
        set name "scan_lockup_${k}_[llength $chain]"
        set lockup [odb::dbInst_create $block $latch $name]
        lassign [$previous_inst getLocation] x y
        $lockup setLocation $x $y
        $lockup setPlacementStatus PLACED
        [$lockup findITerm CLK] connect [$block findNet [dict get $clock_nets $previous_clock]]
        [$lockup findITerm D] connect $previous_net
        set previous_net [output_net $lockup Q]
        lappend chain [list lockup $name $previous_clock]
        incr latches
      }
      [$inst findITerm SI] connect $previous_net
      set previous_net [output_net $inst QN]
      set previous_clock $clock
      set previous_inst $inst
      lappend chain [list flop [$inst getName] $clock]
    }

    # The scan output's port buffer takes the last flop in place of its tie
    set port [$block findBTerm [lindex $scan_outputs $k]]
    set driver [[$port getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      error "[lindex $scan_outputs $k] has no driver"
    }
    set buffer_input ""
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        set buffer_input $iterm
      }
    }
    set tie_net [$buffer_input getNet]
    $buffer_input connect $previous_net
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
      set tie [[$tie_net getFirstOutput] getInst]
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
    lappend chains $chain
  }
  set lengths {}
  foreach chain $chains {
    lappend lengths [llength $chain]
  }
  puts "scan chains: $total flops in $count chains of [::tcl::mathfunc::min {*}$lengths] to\
    [::tcl::mathfunc::max {*}$lengths] cells, $latches lockup latches"
  return $chains
}

# The chain element that a net leads to through buffers, delay cells and
# inverter pairs that repair may have put in: {flop inst} or {lockup inst}
# at the next SI or latch input, or {port name} at a scan output. An odd
# number of inverters on the way is an error, since the chain list gives
# only the flops' own inversion.
proc next_scan_element {net} {
  set front [list [list $net 0]]
  while {$front ne {}} {
    set next {}
    foreach item $front {
      lassign $item net inverted
      set found {}
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
          set found [list port [$bterm getName]]
        }
      }
      foreach iterm [$net getITerms] {
        if {$found ne {} || ![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* $master] && $pin eq "SI"} {
          set found [list flop $inst]
        } elseif {[string match scan_lockup_* [$inst getName]] && $pin eq "D"} {
          set found [list lockup $inst]
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
          set output [$inst findITerm Y]
          if {[$output getNet] ne "NULL"} {
            lappend next [list [$output getNet] [expr {$inverted ^ [regexp {^(CK)?INV} $master]}]]
          }
        }
      }
      if {$found ne {}} {
        if {$inverted} {
          error "the scan path into [lindex $found 1] is inverted"
        }
        return $found
      }
    }
    set front $next
  }
  return {}
}

# Traces every chain from its scan input to its scan output and writes the
# chain list: one line per cell with chain, position, kind, instance and
# clock. Fails on a chain that breaks or ends on the wrong output.
proc write_scan_chains {clock_nets scan_inputs scan_outputs file_name} {
  set block [ord::get_db_block]
  set clock_of [clock_of_nets $clock_nets]
  set out [open $file_name w]
  puts $out "# chain position kind instance clock"
  puts $out "# In shift every flop's QN takes the inverse of its SI. Lockup latches and buffers keep the polarity."
  set lengths {}
  set chain 0
  foreach input $scan_inputs output $scan_outputs {
    set net [scan_port_net $input]
    set position 0
    while 1 {
      set element [next_scan_element $net]
      if {$element eq {}} {
        close $out
        error "scan chain $chain breaks after position $position"
      }
      lassign $element kind target
      if {$kind eq "port"} {
        if {$target ne $output} {
          close $out
          error "scan chain $chain ends on $target, not $output"
        }
        break
      }
      set clock_net [[$target findITerm CLK] getNet]
      set clock "none"
      if {$clock_net ne "NULL" && [dict exists $clock_of [$clock_net getName]]} {
        set clock [dict get $clock_of [$clock_net getName]]
      }
      puts $out "$chain $position $kind [string map {\\ {}} [$target getName]] $clock"
      incr position
      set net [[$target findITerm [expr {$kind eq "flop" ? "QN" : "Q"}]] getNet]
      if {$net eq "NULL"} {
        close $out
        error "scan chain $chain stops at [$target getName]"
      }
    }
    lappend lengths $position
    incr chain
  }
  close $out
  puts "scan chain list: [llength $lengths] chains of [::tcl::mathfunc::min {*}$lengths] to\
    [::tcl::mathfunc::max {*}$lengths] cells in $file_name"
}
