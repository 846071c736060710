source [file join [file dirname [info script]] .. common setup.tcl]
source $root/flow/svr_top/backend.tcl
source $root/flow/svr_top/tree.tcl
source $root/flow/svr_top/reports.tcl

read_top_libraries
read_db $build_dir/place/$design.odb
read_constraints $sdc_file
set_dont_use $layout_dont_use
unset_dont_use $hold_delay_cells
if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)
}
set_wire_rc -clock -layer $clock_wire_layer

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set lane_box [[$block findInst u_lane0] getBBox]
set clock_centre_x [expr {0.48 * floor([um [$die xMax]] / 2 / 0.48)}]
set clock_input_y [expr {[um [$lane_box yMin]] + $clock_input_rise}]
set clock_root_y [expr {[um [$lane_box yMax]] + $clock_root_rise}]
set lane_trunk_y [expr {[um [$lane_box yMax]] + $lane_trunk_rise}]
set lane_driver_y [expr {[um [$lane_box yMax]] + $lane_driver_rise}]

# port buffers
# every port that meets logic gets a buffer of its own, the stokes ports in the band of rows under their lane
set buffered 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$port getSigType] ne "SIGNAL" || [$port getName] in {clk_sample clk_fabric}} {
    continue
  }
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set cells [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}]
  set delayed 0
  foreach pattern $delayed_inputs {
    if {[$port getIoType] eq "INPUT" && [string match $pattern [$port getName]]} {
      set delayed 1
    }
  }
  if {[llength $cells] == 0 || [lsearch -not -regexp $cells {^(BUF|INV)}] < 0} {
    # a port that placement already buffered keeps that buffer, as a delay cell where asked
    if {$delayed && [llength $loads] == 1 && [string match BUF* [lindex $cells 0]]} {
      [[lindex $loads 0] getInst] swapMaster [$db findMaster $port_delay_buffer]
    }
    continue
  }
  set box [$port getBBox]
  set x [expr {min(max([um [expr {([$box xMin] + [$box xMax]) / 2}]], 3.0), [um [$die xMax]] - 3.0)}]
  set y [expr {min(max([um [expr {([$box yMin] + [$box yMax]) / 2}]], 3.0), [um [$die yMax]] - 3.0)}]
  if {[$port getIoType] eq "INPUT"} {
    add_buffer port_buffer_$buffered [expr {$delayed ? $port_delay_buffer : $port_buffer}] $x $y $net $loads
  } else {
    # the port keeps its net, which has its name, so that no inner net of a netlist takes the port's name
    set cell [add_buffer port_buffer_$buffered $port_buffer $x $y "" [$net getITerms]]
    [[lindex $cell 0] findITerm A] connect [lindex $cell 1]
    [[lindex $cell 0] findITerm Y] disconnect
    [[lindex $cell 0] findITerm Y] connect $net
  }
  incr buffered
}
puts "port buffers: $buffered inserted"

# stokes ports
# each stokes port reaches its lane pin through two HB1xp67 delay cells, left as placed: the lane's input
# budget gives the top 70 ps from die pin to lane pin at SS, and the shift mode's hold at the lane pins needs
# about 40 ps at SS. Repairs had either put a second delay cell on the path (140 ps) or sized the buffer down
# to HB1xp67 alone (27 ps, 11 ps short of that hold).
set stokes_buffers 0
foreach port [$block getBTerms] {
  if {![string match stokes_* [$port getName]] || [$port getNet] eq "NULL"} {
    continue
  }
  foreach iterm [[$port getNet] getITerms] {
    set first [$iterm getInst]
    set output [$first findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    $first swapMaster [$db findMaster $stokes_port_cell]
    set loads [lmap load [[$output getNet] getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
    lassign [$first getOrigin] x y
    set second [add_buffer stokes_delay_$stokes_buffers $stokes_port_cell [um $x] [um $y] [$output getNet] $loads]
    foreach object [list $first [lindex $second 0] [$port getNet] [$output getNet] [lindex $second 1]] {
      $object setDoNotTouch 1
    }
    incr stokes_buffers
  }
}
puts "stokes ports: $stokes_buffers delay cells added"

# divider at the centre
# the divider flops whose outputs are the divided clocks, the muxes of the clock roots and the gates between
# them move to the centre of the strip, and the flops take the faster threshold, so that the divided roots
# follow the sample root closely
set mux_cells {}
foreach mux {sample half quarter} {
  foreach part {u_cell u_select} {
    lappend mux_cells [$block findInst u_clocks.u_${mux}_mux.$part]
  }
}
# placement's slew repair can buffer a divider flop's output ahead of its root; those buffers go, so that
# the flop drives its root directly and its other loads are split off below
foreach mux {half quarter} {
  foreach inst [path_to_register [[$block findInst u_clocks.u_${mux}_mux.u_cell] findITerm A1]] {
    if {[regexp {^BUF} [[$inst getMaster] getName]]} {
      set input [[$inst findITerm A] getNet]
      set output [[$inst findITerm Y] getNet]
      foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $inst} {
          $iterm disconnect
          $iterm connect $input
        }
      }
      puts "divider: [$inst getName] taken out of [$input getName]"
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
    }
  }
}

set divider_cells {}
foreach mux {half quarter} {
  set pin [[$block findInst u_clocks.u_${mux}_mux.u_cell] findITerm A1]
  foreach inst [path_to_register $pin] {
    if {[regexp {^INV} [[$inst getMaster] getName]]} {
      $inst swapMaster [$db findMaster INVx3_ASAP7_75t_$clock_cell_vt]
    }
    lappend mux_cells $inst
    set pin [$inst findITerm A]
  }
  set flop [[driver_of [$pin getNet]] getInst]
  swap_vt $flop $clock_cell_vt
  lappend divider_cells $flop
}
# gates before the divider flops go with them if they drive nothing else
set cone {}
foreach flop $divider_cells {
  foreach inst [fanin_cone [$flop findITerm D] 1] {
    set loads [lmap iterm [[[$inst findITerm Y] getNet] getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
    if {[llength [lsearch -all -inline -not -regexp [lmap load $loads {lsearch -exact $divider_cells $load}] {^\d+$}]] == 0} {
      lappend cone $inst
    }
  }
}
set offset 0
foreach inst [lsort -unique [concat $mux_cells $divider_cells $cone]] {
  move_to $inst [expr {$clock_centre_x - 3.0 + 0.6 * ($offset % 10)}] [expr {$clock_root_y + 0.27 * ($offset / 10)}]
  incr offset
}

# divider outputs
# each divider flop drives its root alone, and its other loads behind a buffer, which hold repair can then pad
foreach flop $divider_cells {
  set net [[$flop findITerm QN] getNet]
  set others [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] && [lsearch -exact $mux_cells [$iterm getInst]] < 0 ? $iterm : [continue]}}]
  if {[llength $others] > 0} {
    lassign [$flop getOrigin] x y
    add_buffer "[regsub -all {[^A-Za-z0-9_]} [$flop getName] {}]_load" BUFx2_ASAP7_75t_$clock_cell_vt [um $x] [um $y] $net $others
  }
}

# sample clock input
set sample_root [[[$block findInst u_clocks.u_sample_mux.u_cell] findITerm Y] getNet]
set half_root [[[$block findInst u_clocks.u_half_mux.u_cell] findITerm Y] getNet]
set quarter_root [[[$block findInst u_clocks.u_quarter_mux.u_cell] findITerm Y] getNet]
set fabric_root [[[$block findInst u_clocks.u_fabric_mux.u_cell] findITerm Y] getNet]
set input_net [[$block findBTerm clk_sample] getNet]
set input_buffer [lindex [add_buffer clock_input BUFx12f_ASAP7_75t_$clock_cell_vt $clock_centre_x $clock_input_y \
  $input_net [$input_net getITerms]] 0]

# lane trunk
# equal wires from the centre to the middle of each lane pair and on to the lane pins, as an H-tree in one row
set lane_pins {}
foreach lane {0 1 2 3} {
  lappend lane_pins [[$block findInst u_lane$lane] findITerm clk_sample]
}
set trunk_cells {}
set trunk [add_buffer lane_trunk BUFx12f_ASAP7_75t_$clock_cell_vt $clock_centre_x $lane_trunk_y $sample_root]
lappend trunk_cells [lindex $trunk 0]
foreach side {west east} pair {{0 1} {2 3}} {
  set pins [lmap lane $pair {lindex $lane_pins $lane}]
  set middle [expr {([pin_x [lindex $pins 0]] + [pin_x [lindex $pins 1]]) / 2}]
  set branch [add_buffer lane_trunk_$side BUFx12f_ASAP7_75t_$clock_cell_vt $middle $lane_trunk_y [lindex $trunk 1]]
  lappend trunk_cells [lindex $branch 0]
  foreach lane $pair pin $pins {
    set leaf [add_buffer lane_clock_$lane BUFx12f_ASAP7_75t_$clock_cell_vt [pin_x $pin] $lane_driver_y [lindex $branch 1] [list $pin]]
    lappend trunk_cells [lindex $leaf 0]
  }
}

# taps
# each group of sinks hangs on a buffer of its own beside its root, where the delay that balances the groups
# is put; the SRAM clock gates form groups of their own, which come the lead ahead of the registers
set roots [dict create clk_sample $sample_root clk_half $half_root clk_quarter $quarter_root]
set gate_pins {clk_sample {} clk_half {}}
set register_gates {}
set gated_nets {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set clk [$inst findITerm CLK]
  # a gate whose output reaches no SRAM gates registers. It stays on its root but hangs on a tap of its own,
  # so that delay for the ungated registers never delays the gated ones
  if {[register_gate $inst]} {
    dict for {clock root} $roots {
      if {[$clk getNet] eq $root} {
        dict lappend register_gates $clock $clk
        lappend gated_nets [[$inst findITerm GCLK] getNet]
      }
    }
    continue
  }
  dict lappend gate_pins [expr {[$clk getNet] eq $half_root ? "clk_half" : "clk_sample"}] $clk
  $inst swapMaster [$db findMaster $sram_gate]
}
set gated [concat {*}[dict values $register_gates]]
set keep [concat $trunk_cells $divider_cells [dict get $gate_pins clk_sample] $gated]
set sample_loads [lmap iterm [$sample_root getITerms] {expr {[$iterm isInputSignal] && [lsearch -exact $keep [$iterm getInst]] < 0 && [lsearch -exact $keep $iterm] < 0 ? $iterm : [continue]}}]
set half_loads [lmap iterm [$half_root getITerms] {expr {[$iterm isInputSignal] && [lsearch -exact [concat [dict get $gate_pins clk_half] $gated] $iterm] < 0 ? $iterm : [continue]}}]
set quarter_loads [lmap iterm [$quarter_root getITerms] {expr {[$iterm isInputSignal] && [lsearch -exact $gated $iterm] < 0 ? $iterm : [continue]}}]
set tap_list [list \
  clk_sample $sample_root $sample_loads \
  write_gates $sample_root [dict get $gate_pins clk_sample] \
  clk_half $half_root $half_loads \
  read_gates $half_root [dict get $gate_pins clk_half] \
  clk_quarter $quarter_root $quarter_loads]
dict for {clock pins} $register_gates {
  lappend tap_list ${clock}_gated [dict get $roots $clock] $pins
}
set taps {}
set offset 0
foreach {name root loads} $tap_list {
  # a group without sinks, such as the half-rate SRAM gates of a top whose SRAMs read on clk_sample, has no tap
  if {[llength $loads] == 0} {
    continue
  }
  dict set taps $name [add_buffer ${name}_tap BUFx12f_ASAP7_75t_$clock_cell_vt \
    [expr {$clock_centre_x + 3.0 * ($offset - 2)}] [expr {$clock_root_y + 2.16}] $root $loads]
  incr offset
}

detailed_placement
estimate_parasitics -placement

# trees
# the trees behind the register gates are built in a call of their own. In one call with the others they
# changed the clusters of the fabric tree (seven leaves of 10 to 13 registers, from four of 19 and 20), and
# the gated branches came up to 68 ps later, which every other tree then waited for
set tree_nets [lmap {name tap} $taps {[lindex $tap 1] getName}]
clock_tree_synthesis -clk_nets [concat $tree_nets [list [$fabric_root getName]]] -buf_list $clock_buffers {*}$cts_options
if {[llength $gated_nets] > 0} {
  clock_tree_synthesis -clk_nets [lmap net $gated_nets {$net getName}] -buf_list $clock_buffers {*}$cts_options
}
read_top_modes
foreach mode {func shift} {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode func
estimate_parasitics -placement

# balance
# the lanes' registers, the top's sample registers, the divided registers and the registers behind their gates
# meet at the latest of them, and the SRAM clock pins come the lead ahead of them
set groups [dict create lanes [list $lane_pins [lane_insertion] $lane_clock_lead clk_sample ss]]
set points [dict create lanes [list pin [[lindex $trunk_cells 0] findITerm A]]]
dict for {name tap} $taps {
  if {[string match *_gated $name]} {
    continue
  }
  set sinks [tree_sinks [lindex $tap 1]]
  set lead 0.0
  set clock $name
  if {[string match *_gates $name]} {
    set sinks [lmap gate [lsort -unique [lmap pin $sinks {$pin getInst}]] {sram_clock_pin $gate}]
    set lead $sram_clock_lead
    set clock [expr {$name eq "write_gates" ? "clk_sample" : "clk_half"}]
  }
  dict set groups $name [list $sinks 0.0 $lead $clock ss]
  dict set points $name [list pin [[lindex $tap 0] findITerm A]]
}
# each register gate's registers form a group, delayed ahead of the gate's clock pin
dict for {clock pins} $register_gates {
  set by_name {}
  foreach pin $pins {
    dict set by_name [[$pin getInst] getName] $pin
  }
  set index 0
  foreach gate [lsort -dictionary [dict keys $by_name]] {
    set pin [dict get $by_name $gate]
    dict set groups ${clock}_gate_$index [list [tree_sinks [[[$pin getInst] findITerm GCLK] getNet]] 0.0 0.0 $clock ss]
    dict set points ${clock}_gate_$index [list pin $pin]
    incr index
  }
}
set delay_cells [balance_groups $groups $points]

# the same in shift, where every root takes the scan clock and the dividers are passed by, so the scan clock
# reaches the other roots' muxes through delay cells of their own
set shift_groups {}
set shift_points {}
foreach {name root mux} [list \
  clk_sample [lindex [dict get $taps clk_sample] 1] sample \
  clk_half [lindex [dict get $taps clk_half] 1] half \
  clk_quarter [lindex [dict get $taps clk_quarter] 1] quarter \
  clk_fabric $fabric_root fabric] {
  set sinks [tree_sinks $root]
  if {[dict exists $taps ${name}_gated]} {
    lappend sinks {*}[tree_sinks [lindex [dict get $taps ${name}_gated] 1]]
  }
  dict set shift_groups shift_$name [list $sinks 0.0 0.0 clk_scan shift_ss]
  dict set shift_points shift_$name [list pin [[$block findInst u_clocks.u_${mux}_mux.u_cell] findITerm B1]]
}
set delay_cells [concat $delay_cells [balance_groups $shift_groups $shift_points]]

# forwarded clock, delayed for shift
set forward [$block findInst u_clocks.u_blk_clk_buffer.u_cell]
set half_registers [dict get $shift_groups shift_clk_half]
for {set round 0} {$round < 10} {incr round} {
  set late [expr {[arrival [$forward findITerm Y] clk_scan shift_ss] - [lindex [group_latency $half_registers clk_scan shift_ss] 0]}]
  if {$late >= $forward_clock_delay} {
    break
  }
  set box [[$forward findITerm A] getBBox]
  set cell [add_buffer blk_clk_delay_$round [expr {$forward_clock_delay - $late > $coarse_delay ? $delay_cell : $fine_delay_cell}] \
    [um [$box xMin]] [expr {[um [$box yMin]] - 0.27 * ($round + 1)}] [[$forward findITerm A] getNet] [list [$forward findITerm A]]]
  lappend delay_cells [lindex $cell 0]
  estimate_parasitics -placement
}
puts [format "forwarded clock: %.1f ps after the half-rate registers in shift" $late]

# divider loads
# a divider flop is clocked ahead of the tree, so the registers that read it see its value one tree early;
# where a setting asks, delay cells behind its load buffer hand the value on about as late as a register on
# the tree would, so that hold repair leaves alone the logic that those paths share with others; the cells
# keep their size, and their nets stay open to hold repair for the loads that need more
if {[info exists divider_load_share]} {
  set target [expr {$divider_load_share * [lindex [group_latency [dict get $groups clk_sample] clk_sample ss] 0]}]
  foreach flop $divider_cells {
    set end [$block findInst "[regsub -all {[^A-Za-z0-9_]} [$flop getName] {}]_load"]
    if {$end eq "NULL"} {
      continue
    }
    set base [$end getName]
    for {set round 0} {$round < 8} {incr round} {
      set late [arrival [$end findITerm Y] clk_sample ss]
      if {$late eq "" || $late >= $target} {
        break
      }
      set net [[$end findITerm Y] getNet]
      set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      lassign [$end getOrigin] x y
      set master [expr {$target - $late > $coarse_delay ? $delay_cell : $fine_delay_cell}]
      set end [lindex [add_buffer ${base}_delay_$round $master [um $x] [um [expr {$y + 270 * ($round + 1)}]] $net $loads] 0]
      $end setDoNotTouch 1
      estimate_parasitics -placement
    }
    puts [format "divider loads: %s at %.1f ps, against %.1f ps" [$flop getName] $late $target]
  }
}

# port budgets follow the finished tree
set ::clock_tree_built 1
read_top_modes

detailed_placement
foreach inst [concat $trunk_cells $delay_cells [lmap {name tap} $taps {lindex $tap 0}] [list $input_buffer]] {
  $inst setDoNotTouch 1
  $inst setPlacementStatus FIRM
  [[$inst findITerm Y] getNet] setDoNotTouch 1
}
estimate_parasitics -placement
file mkdir $build_dir/cts/reports
report_groups [dict merge $groups $shift_groups] $build_dir/cts/reports/latency_tree.rpt
report_cts -out_file $build_dir/cts/reports/cts.rpt
write_db $build_dir/cts/$design.tree.odb

# repair
repair_timing -setup -setup_margin $setup_margin -sequence $setup_moves {*}$setup_options
repair_timing -hold -hold_margin $hold_margin {*}$hold_options
detailed_placement
check_placement
estimate_parasitics -placement

report_groups [dict merge $groups $shift_groups] $build_dir/cts/reports/latency.rpt
stage_reports $build_dir/cts/reports
save_stage $build_dir/cts $design
