# Spare cells for metal-only ECOs

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

# One spare set
# The kit has no mux cell, so an AO22 with one of the spare inverters on
# its select serves as one.
set spare_set {
  INVx1_ASAP7_75t_R INVx1_ASAP7_75t_R INVx2_ASAP7_75t_R
  NAND2x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R
  NOR2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R
  AO22x1_ASAP7_75t_R
  BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R
  DFFHQNx1_ASAP7_75t_R DFFHQNx1_ASAP7_75t_R
}
set spare_tie TIELOx1_ASAP7_75t_R
set spare_share 0.01
set spare_halo 2.0
set set_pitch_rows 3

proc master_area {master} {
  return [expr {double([$master getWidth]) * [$master getHeight]}]
}

# Standard-cell area
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match CORE* [$master getType]] && [$master getType] ne "CORE_WELLTAP"} {
    set cell_area [expr {$cell_area + [master_area $master]}]
  }
}
set set_area 0.0
set set_width 0
foreach name [concat $spare_set $spare_tie] {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "no master $name for the spare cells"
  }
  if {$name ne $spare_tie} {
    set set_area [expr {$set_area + [master_area $master]}]
  }
  incr set_width [$master getWidth]
}

# Cluster sites
# Each unit cluster sits at the centre of the unit's cells. The band
# clusters sit at the centre of the cells in each half of the receive
# (north) and transmit (south) bands, with the boundary where the
# floorplan puts it.
set units [dict create \
  decoder u_rx_template_decoder. \
  packer u_tx_template_packer. \
  tag_tracker u_tag_tracker. \
  rx_lanes g_rx_lane\[ \
  tx_lanes u_tx_lanes.]
set band_boundary [expr {[$core yMin] + [$core dy] * 76.0 / 138.0}]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]

set sums [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  lassign [$inst getLocation] x y
  set x [expr {$x + [$master getWidth] / 2}]
  set y [expr {$y + [$master getHeight] / 2}]
  set groups [list [expr {$y >= $band_boundary ? "north" : "south"}]_[expr {$x < $middle ? "west" : "east"}]]
  set name [string map {\\ {}} [$inst getName]]
  dict for {cluster prefix} $units {
    if {[string first $prefix $name] == 0} {
      lappend groups $cluster
    }
  }
  foreach group $groups {
    if {![dict exists $sums $group]} {
      dict set sums $group {0 0 0}
    }
    lassign [dict get $sums $group] count sum_x sum_y
    dict set sums $group [list [incr count] [expr {$sum_x + $x}] [expr {$sum_y + $y}]]
  }
}
set clusters {}
foreach cluster [concat [dict keys $units] north_west north_east south_west south_east] {
  if {![dict exists $sums $cluster]} {
    error "no cells for the spare cluster $cluster"
  }
  lassign [dict get $sums $cluster] count sum_x sum_y
  lappend clusters [list $cluster [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

set set_count [expr {max(1, round($spare_share * $cell_area / $set_area / [llength $clusters]))}]
set cluster_width $set_width
set cluster_height [expr {$set_count * $set_pitch_rows * $row_height}]

# Keep clear of the macros
# A cluster centre that falls on a macro or its halo moves to the nearest
# spot beside it, so that legalization does not scatter the cluster.
set halo [expr {round($spare_halo * $dbu)}]
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

proc cluster_is_clear {x y width height keepouts core} {
  set x0 [expr {$x - $width / 2}]
  set y0 [expr {$y - $height / 2}]
  set x1 [expr {$x0 + $width}]
  set y1 [expr {$y0 + $height}]
  if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
    return 0
  }
  foreach box $keepouts {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
      return 0
    }
  }
  return 1
}

proc clear_spot {x y width height keepouts core} {
  set xs [list $x [expr {[$core xMin] + $width / 2}] [expr {[$core xMax] - $width / 2}]]
  set ys [list $y [expr {[$core yMin] + $height / 2}] [expr {[$core yMax] - $height / 2}]]
  foreach box $keepouts {
    lassign $box bx0 by0 bx1 by1
    lappend xs [expr {$bx0 - $width / 2 - 1}] [expr {$bx1 + $width / 2 + 1}]
    lappend ys [expr {$by0 - $height / 2 - 1}] [expr {$by1 + $height / 2 + 1}]
  }
  set best {}
  foreach cx $xs {
    foreach cy $ys {
      if {![cluster_is_clear $cx $cy $width $height $keepouts $core]} {
        continue
      }
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$best eq {} || $distance < [lindex $best 0]} {
        set best [list $distance $cx $cy]
      }
    }
  }
  if {$best eq {}} {
    error "no room for a spare cluster near [expr {$x / $dbu}], [expr {$y / $dbu}]"
  }
  return [lrange $best 1 2]
}

# Spare cells
# Each set is one row of cells beside its own tie-low cell, which holds
# every input of the set. Outputs stay open. The sets of a cluster lie
# a few rows apart, and detailed placement legalizes them.
set tie_master [$db findMaster $spare_tie]
set gates {}
set flops {}
set ties {}
set tie_nets {}
set spare_area 0.0
foreach item $clusters {
  lassign $item cluster x y
  lassign [clear_spot $x $y $cluster_width $cluster_height $keepouts $core] x y
  set left [expr {[$core xMin] + ($x - $cluster_width / 2 - [$core xMin]) / $site_width * $site_width}]
  set bottom [expr {[$core yMin] + ($y - $cluster_height / 2 - [$core yMin]) / $row_height * $row_height}]
  set number 0
  for {set k 0} {$k < $set_count} {incr k} {
    set row_y [expr {$bottom + $k * $set_pitch_rows * $row_height}]
    set tie [odb::dbInst_create $block $tie_master spare_${cluster}_tie_$k]
    set net [odb::dbNet_create $block spare_${cluster}_low_$k]
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    $tie setLocation $left $row_y
    $tie setPlacementStatus PLACED
    lappend ties spare_${cluster}_tie_$k
    lappend tie_nets spare_${cluster}_low_$k
    set cursor [expr {$left + [$tie_master getWidth]}]
    foreach name $spare_set {
      set master [$db findMaster $name]
      set inst [odb::dbInst_create $block $master spare_${cluster}_$number]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $net
        }
      }
      $inst setLocation $cursor $row_y
      $inst setPlacementStatus PLACED
      if {[string match DFF* $name]} {
        lappend flops spare_${cluster}_$number
      } else {
        lappend gates spare_${cluster}_$number
      }
      set spare_area [expr {$spare_area + [master_area $master]}]
      incr cursor [$master getWidth]
      incr number
    }
  }
  puts [format "spare cluster %-12s at %7.2f, %7.2f um: %d sets, %d cells" $cluster \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $set_count $number]
}
global_connect

# Spare flops are left free of dont_touch, since the tree builder stops on
# a dont_touch flop. Nothing else edits them: their clock is on a tie net.
set_dont_touch [get_cells [concat $gates $ties]]
set_dont_touch [get_nets $tie_nets]

# Unclocked registers
# The clock pin of a spare flop is tied low, so each one is an unclocked
# register until an ECO takes it. Any other unclocked register is an error.
set unclocked {}
set clocked [dict create]
foreach cell [all_registers -cells -clock [all_clocks]] {
  dict set clocked [get_full_name $cell] 1
}
foreach cell [all_registers -cells] {
  set name [get_full_name $cell]
  if {![dict exists $clocked $name] && $name ni $flops} {
    lappend unclocked $name
  }
}
if {$unclocked ne {}} {
  error "[llength $unclocked] unclocked registers that are not spares, such as [lindex $unclocked 0]"
}

set um2 [expr {double($dbu) * $dbu}]
puts [format "spares: %d gates, %d flops (unclocked by design), %d tie cells in %d clusters;\
  %.1f um2 of cells, %.2f%% of %.0f um2 standard-cell area" [llength $gates] [llength $flops] [llength $ties] \
  [llength $clusters] [expr {$spare_area / $um2}] [expr {100 * $spare_area / $cell_area}] [expr {$cell_area / $um2}]]
