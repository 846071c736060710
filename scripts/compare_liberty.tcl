# VIEW (flat or model), CORNER, REPORT, INPUT_SLEW, the func constraints, their clock periods and the files to read,
# the SRAM's Liberty among them, come from scripts/compare_liberty.py

set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/common/kit.tcl
set_thread_count $::env(THREADS)
set view $::env(VIEW)

if {$view eq "flat"} {
  foreach lib [concat [kit_libs $::env(CORNER)] [list $::env(SRAM_LIB)]] {
    read_liberty $lib
  }
  read_verilog $::env(TOP_NETLIST)
  read_verilog $::env(LANE_NETLIST)
  link_design -hier svr_top
  foreach lane {0 1 2 3} {
    if {[llength [get_cells u_lane$lane/*]] == 0} {
      error "compare_liberty: u_lane$lane is empty after linking"
    }
    read_spef -path u_lane$lane $::env(LANE_SPEF)
  }
  read_spef $::env(TOP_SPEF)

  # the func constraints without their driving cells, since each input gets the model's own stimulus below
  set ::clock_tree_built 0
  rename set_driving_cell {}
  proc set_driving_cell {args} {}
  read_sdc $::env(FUNC_SDC)
  if {[info exists ::env(EXTRA_SDC)] && $::env(EXTRA_SDC) ne ""} {
    read_sdc $::env(EXTRA_SDC)
  }
  set half_fall [expr {[get_property [get_clocks clk_half] period] / 2.0}]
} else {
  read_liberty $::env(MODEL)
  read_verilog $::env(WRAPPER)
  link_design svr_top_model

  # the model is timed as the chip will time it, with the 5% derates of the func constraints on its delays
  create_clock -name clk_sample -period $::env(SAMPLE_PERIOD) [get_ports clk_sample]
  create_clock -name clk_fabric -period $::env(FABRIC_PERIOD) [get_ports clk_fabric]
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
  set_load 4 [all_outputs]
  set_output_delay 0 -clock clk_sample [get_ports blk_*]
  set_output_delay 0 -clock clk_fabric [delete_from_list [get_ports ahb_*] [all_inputs]]
  set half_fall 0.0
}

# stimulus
set_propagated_clock [all_clocks]
set clock_ports [get_ports {clk_sample clk_fabric clk_scan}]
set_input_transition $::env(INPUT_SLEW) [delete_from_list [all_inputs] $clock_ports]
set_input_transition 0 $clock_ports

# each port's own requirement: no budget, no uncertainty
set_clock_uncertainty 0 [all_clocks]
set stokes_inputs [get_ports {stokes_data[*] stokes_valid[*]}]
set ahb_inputs [delete_from_list [get_ports ahb_*] [all_outputs]]
set_input_delay 0 -clock clk_sample $stokes_inputs
set_input_delay 0 -clock clk_fabric $ahb_inputs

set report [open $::env(REPORT) w]
puts $report "session $view $::env(CORNER) $::env(INPUT_SLEW)"

proc clock_of {path_end side} {
  set clock [get_property $path_end ${side}_clock]
  if {$clock eq ""} {
    return "-"
  }
  return [get_name $clock]
}

# inputs: the setup and hold that the port needs at its pin, from the worst path of each data edge to a register
# of its own clock
foreach port [concat $stokes_inputs $ahb_inputs] {
  set name [get_full_name $port]
  foreach edge {rise fall} {
    foreach {check delay} {setup max hold min} {
      set found 0
      foreach path_end [find_timing_paths -${edge}_from $port -path_delay $delay -group_path_count 1] {
        set launch [clock_of $path_end startpoint]
        set capture [clock_of $path_end endpoint]
        if {$launch ne $capture} {
          continue
        }
        set slack [get_property $path_end slack]
        if {$check eq "setup"} {
          set value [expr {[get_property [get_clocks $capture] period] - $slack}]
        } else {
          set value [expr {-$slack}]
        }
        puts $report [format "input %s %s %s %s %.3f" $name $edge $check $capture $value]
        set found 1
      }
      if {!$found} {
        puts $report "input $name $edge $check none"
      }
    }
  }
}

# outputs: arrival at the pin from the launching clock's edge at 0
foreach port [get_ports {blk_data[*] blk_valid blk_start ahb_*}] {
  if {[get_property $port direction] ne "output"} {
    continue
  }
  set name [get_full_name $port]
  foreach edge {rise fall} {
    foreach delay {max min} {
      set found 0
      foreach path_end [find_timing_paths -${edge}_to $port -path_delay $delay -group_path_count 1] {
        puts $report [format "output %s %s %s %s %.3f" $name $edge $delay [clock_of $path_end startpoint] \
          [get_property $path_end arrival]]
        set found 1
      }
      if {!$found} {
        puts $report "output $name $edge $delay none"
      }
    }
  }
}

# the forwarded clock; in the layout its fall follows the rising edge of clk_sample half a period of clk_half later
set blk_clk [get_ports blk_clk]
foreach delay {max min} {
  puts $report [format "clock_output blk_clk rise %s %.3f" $delay [get_property $blk_clk arrival_${delay}_rise]]
  puts $report [format "clock_output blk_clk fall %s %.3f" $delay \
    [expr {[get_property $blk_clk arrival_${delay}_fall] - $half_fall}]]
}
puts $report "end"
close $report
