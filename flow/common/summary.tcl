# area, and slack and mean clock arrival by scene and capture clock, one figure a line

proc slack_figures {clock corner delay} {
  set worst [find_timing_paths -path_group $clock -scenes $corner -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {[llength $worst] == 0} {
    return "untimed"
  }
  set failing [find_timing_paths -path_group $clock -scenes $corner -path_delay $delay \
    -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  set total 0.0
  foreach path $failing {
    set total [expr {$total + [get_property $path slack]}]
  }
  return [format "wns_ps %.1f tns_ps %.1f failing %d" [get_property [lindex $worst 0] slack] $total [llength $failing]]
}

proc write_summary {file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set cell_area 0.0
  set used_area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set type [$master getType]
    if {$type eq "CORE_SPACER"} {
      continue
    }
    set used_area [expr {$used_area + $area}]
    if {$type ne "CORE_WELLTAP"} {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }
  set out [open $file w]
  puts $out [format "cell_area_um2 %.1f" $cell_area]
  puts $out "cells $cells"
  puts $out [format "utilization_pct %.2f" [expr {100.0 * $used_area / $core_area}]]
  dict for {mode names} [scene_names] {
    set_mode $mode
    foreach scene $names {
      foreach clock [all_clocks] {
        set name [get_name $clock]
        puts $out "$scene $name setup [slack_figures $name $scene max]"
        puts $out "$scene $name hold [slack_figures $name $scene min]"
        puts $out [format "%s %s mean_arrival_ps %.1f" $scene $name [mean_clock_arrival $name $scene]]
      }
    }
  }
  set_mode func
  close $out
}
