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
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_register_clock==1"] {
      set iterm [$inst findITerm [get_property $pin name]]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      lappend detached [list [$inst getName] [$iterm getMTerm] [$net getName]]
      $iterm disconnect
    }
  }
  return $detached
}

# The nets of the tree below a root net, each with its depth in buffers.
proc clock_tree_levels {root_name} {
  set block [ord::get_db_block]
  set levels [dict create $root_name 0]
  set front [list $root_name]
  while {$front ne {}} {
    set next {}
    foreach name $front {
      foreach iterm [[$block findNet $name] getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || ![regexp {^(BUF|INV|CKINV|CKBUF)} [$master getName]]} {
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            set child [[$output getNet] getName]
            if {![dict exists $levels $child]} {
              dict set levels $child [expr {[dict get $levels $name] + 1}]
              lappend next $child
            }
          }
        }
      }
    }
    set front $next
  }
  return $levels
}

# Hangs each detached macro clock pin on the tree of its clock, on the net
# `early` levels above the leaf net whose driver is nearest the pin, so that
# the macro is clocked ahead of the registers at its pins.
proc hang_macro_clock_pins {detached early} {
  set block [ord::get_db_block]
  set trees [dict create]
  foreach item $detached {
    lassign $item inst_name mterm root_name
    if {![dict exists $trees $root_name]} {
      dict set trees $root_name [clock_tree_levels $root_name]
    }
    set levels [dict get $trees $root_name]
    set inst [$block findInst $inst_name]
    set iterm [$inst getITerm $mterm]
    lassign [$iterm getAvgXY] found x y

    # Nearest leaf net: one that reaches a register clock pin
    set best ""
    set best_distance 1e18
    dict for {name level} $levels {
      set net [$block findNet $name]
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || $level == 0} {
        continue
      }
      set leaf 0
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![regexp {^(BUF|INV|CKINV|CKBUF)} [[[$load getInst] getMaster] getName]]} {
          set leaf 1
          break
        }
      }
      if {!$leaf} {
        continue
      }
      lassign [[$driver getInst] getLocation] dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$distance < $best_distance} {
        set best $name
        set best_distance $distance
      }
    }

    # Walk up the tree
    set tap $best
    for {set step 0} {$step < $early && [dict get $levels $tap] > 0} {incr step} {
      set driver [[$block findNet $tap] getFirstOutput]
      foreach input [[$driver getInst] getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          set tap [[$input getNet] getName]
          break
        }
      }
    }
    $iterm connect [$block findNet $tap]
    puts "clock tap: $inst_name/[$mterm getName] on $tap, level [dict get $levels $tap] of $root_name"
  }
}
