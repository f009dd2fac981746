# Cell budgets

# Hold-buffer area against the standard-cell area, and the share of SLVT
# cells. Hold buffers are the cells that hold repair named hold*, and any
# HB delay cell. Fill, taps and macros are left out of both counts.
proc report_cell_budgets {file_name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cell_area 0.0
  set hold_area 0.0
  set cells 0
  set hold_cells 0
  set slvt_cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
      continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match *_SL $name]} {
      incr slvt_cells
    }
    if {[string match hold* [$inst getName]] || [string match HB* $name]} {
      set hold_area [expr {$hold_area + $area}]
      incr hold_cells
    }
  }
  set out [open $file_name w]
  puts $out [format "standard cells      %7d  %9.1f um2" $cells $cell_area]
  puts $out [format "hold buffers        %7d  %9.1f um2  %5.2f %% of cell area (budget under 7 %%)" \
    $hold_cells $hold_area [expr {100.0 * $hold_area / $cell_area}]]
  puts $out [format "SLVT cells          %7d             %5.2f %% of cells (budget 28 %%)" \
    $slvt_cells [expr {100.0 * $slvt_cells / $cells}]]

  # Hold at the typical corner in both modes
  foreach scene {TT shift_TT} {
    with_output_to_variable text {report_checks -scenes $scene -path_delay min -group_path_count 1 -format end}
    set worst ""
    foreach {match slack} [regexp -all -inline {\s(-?[0-9]+\.[0-9]+) \((?:MET|VIOLATED)\)} $text] {
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    puts $out [format "hold at %-11s worst slack %s ps" $scene $worst]
  }
  close $out
}

# Timing of both modes at every scene, trees and cell budgets, into
# PREFIX_timing.rpt, PREFIX_clocks.rpt, PREFIX_trees.rpt and
# PREFIX_budgets.rpt.
proc report_stage_timing {prefix} {
  set report ${prefix}_timing.rpt
  file delete $report
  report_checks -scenes SS -path_delay max -group_path_count 1 -format end >> $report
  foreach scene {SS TT FF shift_SS shift_TT shift_FF} {
    report_checks -scenes $scene -path_delay min -group_path_count 1 -format end >> $report
  }
  report_checks -scenes SS -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $report
  report_tns -digits 1 >> $report
  report_wns -digits 1 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

  set report ${prefix}_clocks.rpt
  file delete $report
  foreach scene {SS TT FF shift_SS shift_TT shift_FF} {
    set out [open $report a]
    puts $out "=== $scene"
    close $out
    report_clock_latency -scenes $scene -digits 1 >> $report
    report_clock_skew -scenes $scene -digits 1 >> $report
  }
  report_tree_figures ${prefix}_trees.rpt
  report_cell_budgets ${prefix}_budgets.rpt
}

# Insertion and skew of each tree at its registers, macros left out, from
# the arrival midway between early and late as sign-off takes it. In shift
# every tree carries scan_clk, so each is reported apart there too.
proc report_tree_figures {file_name} {
  global scan_clock_nets
  set block [ord::get_db_block]
  set clock_of [clock_of_nets $scan_clock_nets]
  set sinks [dict create]
  foreach inst [$block getInsts] {
    if {![regexp {^(SDFH|DFF|DLL)} [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net ne "NULL" && [dict exists $clock_of [$net getName]]} {
      dict lappend sinks [dict get $clock_of [$net getName]] [get_pins [$inst getName]/CLK]
    }
  }
  set out [open $file_name w]
  puts $out [format "%-9s %-11s %7s %9s %9s %9s %7s" scene tree sinks min_ps mean_ps max_ps skew_ps]
  foreach scene {SS TT FF shift_SS shift_TT shift_FF} {
    dict for {clock pins} $sinks {
      set arrivals [lmap pin $pins {clock_arrival $pin $scene}]
      set low [::tcl::mathfunc::min {*}$arrivals]
      set high [::tcl::mathfunc::max {*}$arrivals]
      set mean [expr {[::tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      puts $out [format "%-9s %-11s %7d %9.1f %9.1f %9.1f %7.1f" $scene $clock [llength $pins] $low $mean $high \
        [expr {$high - $low}]]
    }
  }
  close $out
}
