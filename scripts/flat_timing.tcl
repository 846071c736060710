# MODE, CORNER, the netlists and parasitics of both levels, SDC (and SDC_EXTRA), SRAM_LIB, CLOCK_TREE and REPORT come from
# scripts/flat_timing.py

set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/common/kit.tcl
set_thread_count $::env(THREADS)
set lanes {0 1 2 3}

foreach lib [concat [kit_libs $::env(CORNER)] [list $::env(SRAM_LIB)]] {
  read_liberty $lib
}
# the lane is read last, so that its netlist replaces any empty svr_lane that the top's netlist carries
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(LANE_NETLIST)
link_design -hier svr_top
foreach lane $lanes {
  if {[llength [get_cells u_lane$lane/*]] == 0} {
    error "flat timing: u_lane$lane is empty after linking"
  }
}

foreach lane $lanes {
  read_spef -path u_lane$lane $::env(LANE_SPEF)
}
read_spef $::env(TOP_SPEF)

# the port budgets count from the mean arrival of the built trees
set ::clock_tree_built $::env(CLOCK_TREE)
read_sdc $::env(SDC)
if {[info exists ::env(SDC_EXTRA)] && $::env(SDC_EXTRA) ne ""} {
  read_sdc $::env(SDC_EXTRA)
}
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set report [open $::env(REPORT) w]
puts $report "session $::env(MODE) $::env(CORNER) clock_tree $::clock_tree_built"

proc pin_names {pins} {
  set names {}
  foreach pin $pins {
    lappend names [get_full_name $pin]
  }
  return $names
}

proc clock_name {path_end side} {
  set clock [get_property $path_end ${side}_clock]
  if {$clock eq ""} {
    return "-"
  }
  return [get_name $clock]
}

# one line per path: kind, label, slack in ps, launch and capture clock, start and end
proc put_paths {kind label path_ends} {
  global report
  if {[llength $path_ends] == 0} {
    puts $report "$kind $label none"
    return
  }
  foreach path_end $path_ends {
    puts $report [format "%s %s %.2f %s %s %s %s" $kind $label [get_property $path_end slack] \
      [clock_name $path_end startpoint] [clock_name $path_end endpoint] \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  }
}

proc worst_path {delay arguments} {
  set worst {}
  foreach path_end [find_timing_paths {*}$arguments -path_delay $delay -group_path_count 1 -sort_by_slack] {
    if {$worst eq "" || [get_property $path_end slack] < [get_property $worst slack]} {
      set worst $path_end
    }
  }
  return $worst
}

# an untimed pin reads INF or -INF in every arrival and required time
proc is_timed {pin} {
  foreach property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall
                    required_max_rise required_max_fall required_min_rise required_min_fall} {
    if {[get_property $pin $property] ni {INF -INF}} {
      return 1
    }
  }
  return 0
}

# one line per driver without parasitics: coverage, class, driver, net, loads, timed loads, first timed load
proc put_unannotated {coverage name} {
  global report
  set driver [get_pins -quiet $name]
  set port 0
  if {[llength $driver] == 0} {
    set driver [get_ports -quiet $name]
    set port 1
  }
  if {[llength $driver] != 1} {
    error "flat timing: driver $name of report_parasitic_annotation not found"
  }
  set net [get_nets -quiet -of_objects $driver]
  set loads {}
  if {$net ne ""} {
    set loads [sta::net_load_pins $net]
  }
  set timed {}
  set clock 0
  foreach load $loads {
    if {[is_timed $load]} {
      lappend timed $load
      if {[get_property $load is_clock]} {
        set clock 1
      }
    }
  }
  if {[llength $loads] == 0} {
    set class [expr {$port ? "unused_input" : "unloaded_output"}]
  } elseif {$clock} {
    set class clock
  } elseif {[llength $timed] > 0} {
    set class timed
  } elseif {[sta::pin_sim_logic_value [lindex $loads 0]] in {0 1}} {
    set class constant
  } else {
    set class untimed
  }
  set first [expr {[llength $timed] > 0 ? [get_full_name [lindex $timed 0]] : "-"}]
  puts $report [format "unannotated %s %s %s %s %d %d %s" $coverage $class [get_full_name $driver] \
    [expr {$net eq "" ? "-" : [get_full_name $net]}] [llength $loads] [llength $timed] $first]
}

# drivers without parasitics, then those with parasitics on part of their net
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set coverage ""
foreach line [split $annotation "\n"] {
  if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
    set coverage none
    puts $report "annotation none $count"
  } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
    set coverage part
    puts $report "annotation part $count"
  } elseif {$coverage ne "" && [regexp {^ (\S+)$} $line -> name]} {
    put_unannotated $coverage $name
  } elseif {[string trim $line] ne ""} {
    error "flat timing: unreadable line of report_parasitic_annotation: $line"
  }
}

# boundary crossings of each lane
set crossings {
  stokes {stokes_data* stokes_valid}
  coefficients {coef_data*}
  fields {field_data* field_valid quarter_phase}
  reset_phase {rst_n phase_align}
  sums {sum_s0* sum_s1* sum_s2* sum_s3* sum_full}
  scan {scan_in* scan_out*}
}
foreach lane $lanes {
  dict for {group patterns} $crossings {
    set pins {}
    foreach pattern $patterns {
      set pins [concat $pins [get_pins u_lane$lane/$pattern]]
    }
    if {[llength $pins] == 0} {
      error "flat timing: u_lane$lane has no pins $patterns"
    }
    foreach {check delay} {setup max hold min} {
      put_paths crossing "u_lane$lane $group $check" [worst_path $delay [list -through $pins]]
    }
  }
}

# whole design
foreach {check delay} {setup max hold min} {
  put_paths worst "all $check" [worst_path $delay {}]
}

# stokes ports to the lanes: the port buffer and both wires, from the port to the first pin inside the lane,
# at the worst bit of each lane
if {$::env(MODE) eq "func"} {
  foreach lane $lanes {
    set worst {}
    foreach pin [get_pins [list u_lane$lane/stokes_data* u_lane$lane/stokes_valid]] {
      set path_end [find_timing_paths -through $pin -path_delay max]
      if {[llength $path_end] == 0} {
        error "flat timing: no path through [get_full_name $pin]"
      }
      set points [get_property $path_end points]
      set start [get_property [lindex $points 0] arrival]
      foreach point $points {
        if {[string match u_lane$lane/* [get_full_name [get_property $point pin]]]} {
          set delay [expr {[get_property $point arrival] - $start}]
          if {$worst eq "" || $delay > [lindex $worst 0]} {
            set worst [list $delay [get_full_name [get_property [lindex $points 0] pin]]]
          }
          break
        }
      }
    }
    if {$worst eq ""} {
      error "flat timing: no stokes path enters u_lane$lane"
    }
    puts $report [format "stokes u_lane%d %.2f %s" $lane {*}$worst]
  }
}

if {$::env(MODE) ne "func"} {
  puts $report "end"
  close $report
  exit
}

# registers behind the source pin of a generated clock, found backwards through gates
proc clock_drivers {} {
  set found {}
  set visited {}
  set pending {}
  foreach clock [all_clocks] {
    if {[get_property $clock is_generated]} {
      lappend pending {*}[get_property $clock sources]
    }
  }
  while {[llength $pending] > 0} {
    set pin [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $visited [get_full_name $pin]] || [get_property $pin is_port]} {
      continue
    }
    dict set visited [get_full_name $pin] 1
    if {[get_property $pin direction] eq "input" || [get_property $pin is_hierarchical]} {
      foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        lappend pending $driver
      }
      continue
    }
    set instance [get_property $pin instance]
    if {[get_property $instance is_sequential]} {
      dict set found [get_full_name $instance] 1
      continue
    }
    lappend pending {*}[get_pins -of_objects $instance -filter "direction == input"]
  }
  return $found
}

# clock arrival at every rising-edge register, from the clk_sample pin; macros, latches, clock gates and the
# dividers are no sinks of a tree
set drivers [clock_drivers]
set port_arrival [expr {([get_property [get_ports clk_sample] arrival_min_rise] + [get_property [get_ports clk_sample] arrival_max_rise]) / 2}]
puts $report [format "port clk_sample %.2f" $port_arrival]
foreach clock [all_clocks] {
  set name [get_name $clock]
  puts $report [format "clock %s %.2f" $name [get_property $clock period]]
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set instance [get_property $pin instance]
    if {[get_property $instance is_macro] || [get_property $instance is_clock_gate]} {
      continue
    }
    set kind tree
    if {[dict exists $drivers [get_full_name $instance]]} {
      set kind divider
    }
    puts $report [format "sink %s %s %s %.2f %.2f" $name [get_full_name $instance] $kind \
      [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
  }
}

# port registers of each level: those on paths through its own ports or pins
proc put_port_registers {level arguments side} {
  global report
  set found {}
  foreach path_end [find_timing_paths {*}$arguments -path_delay max -group_path_count 100000 -endpoint_path_count 20 -unique_paths_to_endpoint] {
    set pin [get_property $path_end $side]
    if {[get_property $pin is_port]} {
      continue
    }
    dict set found [get_full_name [get_property $pin instance]] 1
  }
  foreach name [dict keys $found] {
    puts $report "port_register $level $name"
  }
}
set top_inputs [get_ports {stokes_data[*] stokes_valid[*] ahb_*}]
set top_outputs [get_ports {blk_data[*] blk_valid blk_start ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
put_port_registers svr_top [list -from $top_inputs] endpoint
put_port_registers svr_top [list -to $top_outputs] startpoint
foreach lane $lanes {
  set inputs [get_pins [lmap pattern {stokes_data* stokes_valid coef_data* rst_n phase_align} { string cat u_lane$lane/ $pattern }]]
  set outputs [get_pins [lmap pattern {field_data* field_valid quarter_phase sum_s0* sum_s1* sum_s2* sum_s3* sum_full} { string cat u_lane$lane/ $pattern }]]
  put_port_registers u_lane$lane [list -through $inputs] endpoint
  put_port_registers u_lane$lane [list -through $outputs] startpoint
  put_port_registers svr_top [list -through $inputs] startpoint
  put_port_registers svr_top [list -through $outputs] endpoint
}

# register paths within each clock and between the clocks of the sample family
proc owner {pin} {
  if {[get_property $pin is_port]} {
    return "port:[get_full_name $pin]"
  }
  return [get_full_name [get_property $pin instance]]
}
set family {}
foreach clock [all_clocks] {
  if {[get_name $clock] ne "clk_half_out"} {
    lappend family $clock
  }
}
foreach launch $family {
  foreach capture $family {
    if {$launch eq $capture} {
      set per_endpoint 5
    } elseif {[get_property $launch period] != [get_property $capture period] && "clk_fabric" ni [list [get_name $launch] [get_name $capture]]} {
      set per_endpoint 20
    } else {
      continue
    }
    foreach path_end [find_timing_paths -from $launch -to $capture -path_delay max -group_path_count 1000000 -endpoint_path_count $per_endpoint -unique_paths_to_endpoint] {
      set start [get_property $path_end startpoint]
      set end [get_property $path_end endpoint]
      puts $report [format "path %s %s %s %s %s %.2f" [get_name $launch] [get_name $capture] \
        [owner $start] [owner $end] \
        [get_full_name $end] [get_property $path_end slack]]
    }
  }
}

puts $report "end"
close $report
