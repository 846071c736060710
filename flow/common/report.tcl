# LEVEL names the settings under flow/

source [file join [file dirname [info script]] setup.tcl]
source $root/flow/$::env(LEVEL)/settings.tcl

read_libraries
read_db $build_dir/place/$design.odb
read_constraints $sdc_file
estimate_parasitics -placement

set report_dir $build_dir/place/reports
file mkdir $report_dir

# utilization: cells, taps and macros over the core, and the level's own cells and SRAMs over the core
# less the hardened partitions
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set partition_area 0.0
set cell_count 0
set vt_counts {R 0 L 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getName] in $partition_masters} {
    set partition_area [expr {$partition_area + $area}]
  } elseif {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
      dict incr vt_counts $vt
    }
  }
}
set summary [open $report_dir/summary.txt w]
puts $summary [format "core_area_um2 %.1f" $core_area]
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "tap_area_um2 %.1f" $tap_area]
puts $summary [format "macro_area_um2 %.1f" $macro_area]
puts $summary [format "partition_area_um2 %.1f" $partition_area]
puts $summary "cells $cell_count"
dict for {vt count} $vt_counts {
  puts $summary [format "cells_%s %d %.1f%%" $vt $count [expr {100.0 * $count / $cell_count}]]
}
set used [expr {$cell_area + $tap_area + $macro_area}]
puts $summary [format "utilization_pct %.2f" [expr {100.0 * ($used + $partition_area) / $core_area}]]
puts $summary [format "free_utilization_pct %.2f" [expr {100.0 * $used / ($core_area - $partition_area)}]]

# setup slack by capture clock
foreach clock [all_clocks] {
  set name [get_name $clock]
  set worst [find_timing_paths -path_group $name -group_path_count 1 -sort_by_slack]
  if {[llength $worst] == 0} {
    puts $summary "clock $name untimed"
    continue
  }
  set wns [get_property [lindex $worst 0] slack]
  set tns 0.0
  set failing [find_timing_paths -path_group $name -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  foreach path $failing {
    set tns [expr {$tns + [get_property $path slack]}]
  }
  puts $summary [format "clock %s wns_ps %.1f tns_ps %.1f failing_endpoints %d" $name $wns $tns [llength $failing]]
}
close $summary

report_checks -group_path_count 20 -format end > $report_dir/setup_end.rpt
report_checks -group_path_count 5 -fields {fanout capacitance slew} > $report_dir/setup_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.rpt
report_design_area > $report_dir/area.rpt
report_cell_usage -verbose > $report_dir/cells.rpt
check_setup -verbose > $report_dir/check_setup.rpt
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $report_dir/power_grid_$net.rpt
}
