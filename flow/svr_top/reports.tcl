# slack by clock and corner, utilization and the clock figures of a stage
proc stage_reports {dir} {
  global scenes partition_masters
  set block [ord::get_db_block]
  file mkdir $dir
  set summary [open $dir/summary.txt w]

  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set used 0.0
  set partitions 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master getName] in $partition_masters} {
      set partitions [expr {$partitions + $area}]
    } elseif {[$master getType] ni {CORE_SPACER}} {
      set used [expr {$used + $area}]
      if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
        incr cells
      }
    }
  }
  puts $summary [format "cells %d" $cells]
  puts $summary [format "area_um2 %.1f" $used]
  puts $summary [format "utilization_pct %.2f" [expr {100.0 * ($used + $partitions) / $core_area}]]
  puts $summary [format "free_utilization_pct %.2f" [expr {100.0 * $used / ($core_area - $partitions)}]]

  foreach corner $scenes {
    set_mode [expr {[string match shift_* $corner] ? "shift" : "func"}]
    foreach side {max min} {
      foreach clock [all_clocks] {
        set name [get_name $clock]
        set paths [find_timing_paths -path_group $name -path_delay $side -scenes $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
        set worst [find_timing_paths -path_group $name -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack]
        if {[llength $worst] == 0} {
          continue
        }
        set tns 0.0
        foreach path $paths {
          set tns [expr {$tns + [get_property $path slack]}]
        }
        puts $summary [format "%s %s %s wns_ps %.1f tns_ps %.1f failing %d" $corner [expr {$side eq "max" ? "setup" : "hold"}] \
          $name [get_property [lindex $worst 0] slack] $tns [llength $paths]]
      }
    }
  }
  set_mode func
  close $summary

  report_clock_latency > $dir/clock_latency.rpt
  report_clock_skew > $dir/clock_skew.rpt
  report_clock_skew -hold >> $dir/clock_skew.rpt
  foreach corner $scenes {
    report_checks -path_delay max -scenes $corner -group_path_count 3 -fields {fanout capacitance slew} > $dir/setup_$corner.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 3 -fields {fanout capacitance slew} > $dir/hold_$corner.rpt
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/electrical.rpt
  report_design_area > $dir/area.rpt
}
