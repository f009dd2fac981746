# Floorplan helpers shared by the blocks

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

# Block instances of one master under one instance path, in name order.
proc find_macros {path master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    if {[string match "$path.*" [$inst getName]] || [string match "$path/*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {$found eq {}} {
    error "no $master under $path"
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Stacks macros in one column, from y_start up or down. The column's west or
# east side lines up at x. x snaps to the site grid from the core origin and
# y to the M4 tracks, where the macro pins sit. Returns the column's far
# side: east for a column aligned west, west for one aligned east.
# Stacked macros stand 0.48 um apart: where they abut, the supply vias on the
# outermost M4 pins of the two come too close and the grid drops them.
proc place_macro_column {insts orient align x y_start direction} {
  set gap 0.48
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_x [expr {double([$core xMin]) / $dbu}]
  set y $y_start
  set far_side $x
  foreach inst $insts {
    set master [$inst getMaster]
    set width [expr {double([$master getWidth]) / $dbu}]
    set height [expr {double([$master getHeight]) / $dbu}]
    if {$align eq "west"} {
      set left [expr {$core_x + [snap_up [expr {$x - $core_x}] 0.054]}]
    } else {
      set left [expr {$core_x + [snap_down [expr {$x - $width - $core_x}] 0.054]}]
    }
    if {$direction eq "down"} {
      set bottom [snap_down [expr {$y - $height}] 0.048]
      set y [expr {$bottom - $gap}]
    } else {
      set bottom [snap_up $y 0.048]
      set y [expr {$bottom + $height + $gap}]
    }
    place_macro -macro_name [$inst getName] -location [list $left $bottom] -orientation $orient
    if {$align eq "west"} {
      set far_side [expr {max($far_side, $left + $width)}]
    } else {
      set far_side [expr {min($far_side, $left)}]
    }
  }
  return $far_side
}
