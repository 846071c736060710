# scan chains stitched by placement; needs scan_in_ports, scan_out_ports and max_chain_length

set block [ord::get_db_block]
set db [ord::get_db]

# scan flops by clock tree
set flops {}
set flop_count 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]

  # a spare flop stays off the chains while its clock pin is tied
  if {[string match spare_* $name]} {
    set tied 0
    foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
      if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        set tied 1
      }
    }
    if {$tied} {
      continue
    }
  }
  set clocks {}
  foreach clock [get_property [sta::find_pin "$name/CLK"] clocks] {
    lappend clocks [get_name $clock]
  }
  if {[llength $clocks] != 1} {
    error "scan stitch: $name is clocked by {$clocks}, not by one clock"
  }
  set box [$inst getBBox]
  dict set flops $name [list [lindex $clocks 0] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  incr flop_count
}

# a synchronizer's first stage is followed by its own second stage, so no chain ends on it
set units {}
dict for {name info} $flops {
  if {[regsub {u_stage2$} $name u_stage1 first] && [dict exists $flops $first]} {
    continue
  }
  set members [list $name]
  if {[regsub {u_stage1$} $name u_stage2 second] && [dict exists $flops $second]} {
    lappend members $second
  }
  lappend units [list {*}$info $members]
}

set chain_count [llength $scan_in_ports]
set chain_length [expr {($flop_count + $chain_count - 1) / $chain_count}]
if {$chain_length > $max_chain_length} {
  error "scan stitch: $flop_count flops need chains of $chain_length, over $max_chain_length"
}

# order each tree in columns, down one and up the next, then cut the whole into equal chains
set die [$block getDieArea]
set column_count [expr {2 * $chain_count}]
set column_width [expr {double([$die dx]) / $column_count}]
proc unit_key {unit} {
  global column_width
  lassign $unit clock x y
  set column [expr {int($x / $column_width)}]
  set along [expr {$column % 2 ? $y : -$y}]
  return [list $column $along]
}
set by_clock {}
foreach unit $units {
  dict lappend by_clock [lindex $unit 0] $unit
}
set sequence {}
foreach clock [lsort [dict keys $by_clock]] {
  set keyed {}
  foreach unit [dict get $by_clock $clock] {
    lappend keyed [list {*}[unit_key $unit] $unit]
  }
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend sequence [lindex $entry 2]
  }
}
proc port_net {port} {
  global block
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_net_$port"]
    $bterm connect $net
  }
  return $net
}

# disconnect the tied scan outputs
set tied_nets {}
foreach port $scan_out_ports {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    $bterm disconnect
    lappend tied_nets $net
  }
}

# stitch
set lockups 0
set chains {}
set chain {}
foreach unit $sequence {
  lappend chain $unit
  set length 0
  foreach member $chain {
    incr length [llength [lindex $member 3]]
  }
  if {$length >= $chain_length && [llength $chains] < $chain_count - 1} {
    lappend chains $chain
    set chain {}
  }
}
lappend chains $chain

set report {}
foreach chain $chains in_port $scan_in_ports out_port $scan_out_ports {
  set previous_net [port_net $in_port]
  set previous_clock ""
  set previous_clock_net ""
  set previous_inst ""
  set length 0
  foreach unit $chain {
    lassign $unit clock x y names
    foreach name $names {
      set inst [$block findInst $name]
      if {$previous_clock ne "" && $clock ne $previous_clock} {
        set latch [odb::dbInst_create $block [$db findMaster ${lockup_master_prefix}R] "scan_lockup_$lockups"]
        set latch_net [odb::dbNet_create $block "scan_lockup_net_$lockups"]
        [$latch findITerm D] connect $previous_net
        [$latch findITerm CLK] connect $previous_clock_net
        [$latch findITerm Q] connect $latch_net
        $latch setOrigin {*}[$previous_inst getOrigin]
        $latch setPlacementStatus PLACED
        set previous_net $latch_net
        incr lockups
      }
      [$inst findITerm SI] connect $previous_net
      set previous_net [[$inst findITerm QN] getNet]
      if {$previous_net eq "NULL"} {
        set previous_net [odb::dbNet_create $block "scan_net_$name"]
        [$inst findITerm QN] connect $previous_net
      }
      set previous_clock $clock
      set previous_clock_net [[$inst findITerm CLK] getNet]
      set previous_inst $inst
      incr length
    }
  }
  [$block findBTerm $out_port] connect $previous_net
  lappend report "$in_port $out_port $length"
}

# remove the tie cells and buffers that drove the scan outputs
set removed 0
while {[llength $tied_nets] > 0} {
  set net [lindex $tied_nets 0]
  set tied_nets [lrange $tied_nets 1 end]
  if {[llength [$net getBTerms]] > 0} {
    continue
  }
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0} {
    continue
  }
  if {$driver ne "" && [regexp {^(TIE|BUF|INV)} [[$driver getMaster] getName]]} {
    foreach iterm [$driver getITerms] {
      set input_net [$iterm getNet]
      if {$input_net ne "NULL" && [$iterm isInputSignal] && $input_net ni $tied_nets} {
        lappend tied_nets $input_net
      }
    }
    odb::dbInst_destroy $driver
    incr removed
  }
  odb::dbNet_destroy $net
}

puts "scan stitch: $flop_count flops in [llength $chains] chains, $lockups lockup latches, $removed tie cells removed"
foreach line $report {
  puts "  chain $line"
}
