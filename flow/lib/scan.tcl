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
