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
# east side lines up at x. Returns the column's far side: east for a column
# aligned west, west for one aligned east.
# The pins are 24 nm squares on M4 at the pin edge (east in MY, west in R0),
# with the supply stripes 48 nm inside, so the way in is a via on an M5
# track just outside that edge. Where the nearest such track lies 36 or
# 46 nm out, the router cut into the macro for its via and broke M4 spacing
# to the supply; up to 22 nm out it routed clean. A macro whose track lies
# over 30 nm out therefore moves by less than a track until one lies 6 nm
# out. y snaps to the M4 tracks, where the macro pins sit.
# Stacked macros stand 0.48 um apart: where they abut, the supply vias on the
# outermost M4 pins of the two come too close and the grid drops them.
proc place_macro_column {insts orient align x y_start direction} {
  set gap 0.48
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_x [expr {double([$core xMin]) / $dbu}]
  lassign [[$block findTrackGrid [[$block getTech] findLayer M5]] getGridPatternX 0] track_origin tracks track_pitch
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
    set left_dbu [expr {round($left * $dbu)}]
    if {$orient eq "MY"} {
      set edge_dbu [expr {$left_dbu + [$master getWidth]}]
      set out [expr {($track_origin - $edge_dbu) % $track_pitch}]
      set shift_east [expr {($out - 6) % $track_pitch}]
      set shift_west [expr {(6 - $out) % $track_pitch}]
    } else {
      set out [expr {($left_dbu - $track_origin) % $track_pitch}]
      set shift_east [expr {(6 - $out) % $track_pitch}]
      set shift_west [expr {($out - 6) % $track_pitch}]
    }
    if {$out > 30} {
      set left_dbu [expr {$align eq "west" ? $left_dbu + $shift_east : $left_dbu - $shift_west}]
    }
    set left [expr {double($left_dbu) / $dbu}]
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

# Puts a buffer between every port and the logic that meets it directly, so
# that each port that switches sees one buffer: after each input port, and
# ahead of each output port whose driver is not a buffer or an inverter or
# whose net also feeds logic inside.
# Clock ports take the stronger cell. The buffers are marked dont_touch, or
# later repair takes some of them out again. Ports in `skipped` are left to
# the tree builder, whose root buffer stands at the port.
proc buffer_bare_ports {data_buffer clock_buffer clock_ports skipped} {
  set block [ord::get_db_block]
  set count 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] == 0
        || [$bterm getName] in $skipped} {
      continue
    }
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set bare 0
    foreach iterm [$net getITerms] {
      if {($input ? [$iterm isInputSignal] : [$iterm isOutputSignal])
          && ![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
        set bare 1
      }
      # An output whose net also feeds logic inside gets a buffer that
      # drives the port alone, so that the chip's load stays off that logic
      if {!$input && [$iterm isInputSignal]} {
        set bare 1
      }
    }
    # Every input gets its own buffer, even where global placement has put
    # buffers at the port already, since repair may take those out again
    if {!$bare && !$input} {
      continue
    }
    set cell [expr {[$bterm getName] in $clock_ports ? $clock_buffer : $data_buffer}]
    if {$input} {
      insert_buffer -buffer_cell $cell -net [$net getName] -buffer_name port_buffer -net_name port_net
    } else {
      insert_buffer -buffer_cell $cell -load_pins [get_ports [$bterm getName]] -buffer_name port_buffer \
        -net_name port_net
    }
    incr count
  }
  if {$count > 0} {
    set_dont_touch [get_cells port_buffer*]
  }
  puts "port buffers: $count ports that met logic directly"
}
