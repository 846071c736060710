proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc move_to {inst x y} {
  global dbu
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

proc pin_x {iterm} {
  set box [$iterm getBBox]
  return [um [expr {([$box xMin] + [$box xMax]) / 2}]]
}

proc is_sequential {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(SDF|DFF|DLL|DHL|ICG)} [$master getName]]}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# combinational cells behind a pin, to a depth
proc fanin_cone {iterm depth} {
  set net [$iterm getNet]
  if {$depth == 0 || $net eq "NULL" || [$net isSpecial]} {
    return {}
  }
  set driver [driver_of $net]
  if {$driver eq "" || [is_sequential [$driver getInst]]} {
    return {}
  }
  set inst [$driver getInst]
  set cells [list $inst]
  foreach input [$inst getITerms] {
    if {[$input isInputSignal]} {
      set cells [concat $cells [fanin_cone $input [expr {$depth - 1}]]]
    }
  }
  return $cells
}

# the single-input cells between a pin and the register that drives it
proc path_to_register {iterm} {
  set cells {}
  while {1} {
    set driver [driver_of [$iterm getNet]]
    if {$driver eq "" || [is_sequential [$driver getInst]]} {
      return $cells
    }
    set inst [$driver getInst]
    lappend cells $inst
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} {
      return $cells
    }
  }
}

proc swap_vt {inst vt} {
  global db
  set name [regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] "_ASAP7_75t_$vt"]
  $inst swapMaster [$db findMaster $name]
}

# a buffer named NAME at x y on INPUT, driving a new net NAME_net that takes over LOADS (iterms or bterms)
proc add_buffer {name master x y input {loads {}}} {
  global block db
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  move_to $inst $x $y
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
  if {$input ne ""} {
    [$inst findITerm A] connect $input
  }
  [$inst findITerm Y] connect $net
  return [list $inst $net]
}

proc sta_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# rising arrival of CLOCK at a pin, midway between early and late, at one corner
proc arrival {iterm clock corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 [sta_pin $iterm]}
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

# register clock pins below a net, through the buffers, inverters and delay cells of the tree and through
# register gates
proc tree_sinks {root} {
  set sinks {}
  set nets [list $root]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend nets $out
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && [register_gate $inst]} {
        lappend nets [[$inst findITerm GCLK] getNet]
      } else {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

# a clock gate whose output reaches no block clock pin
proc register_gate {inst} {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    return 0
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach pin [tree_sinks $net] {
    if {[[[$pin getInst] getMaster] isBlock]} {
      return 0
    }
  }
  return 1
}

# the SRAM clock pin behind a clock gate
proc sram_clock_pin {gate} {
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  error "clock gate [$gate getName] drives no pin"
}

# the lanes' own insertion delay by corner
proc lane_insertion {} {
  global corners lane_summary
  set file [open $lane_summary]
  set text [read $file]
  close $file
  set values {}
  foreach corner $corners {
    if {![regexp -line "^$corner clk_sample mean_arrival_ps (\[0-9.\]+)" $text -> value]} {
      error "no $corner clk_sample mean arrival in $lane_summary"
    }
    dict set values $corner $value
  }
  return $values
}

# mean, least and largest latency of a group: its pins and the latency behind them
proc group_latency {group clock corner} {
  lassign $group pins inside lead
  set extra [expr {[string is double -strict $inside] ? $inside : [dict get $inside $corner]}]
  set times {}
  foreach pin $pins {
    set time [arrival $pin $clock $corner]
    if {$time ne ""} {
      lappend times [expr {$time + $extra}]
    }
  }
  if {[llength $times] == 0} {
    return {}
  }
  return [list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}


# delay cells ahead of the groups that come early, until all meet the latest of the first round within the
# tolerance; a point is {pin ITERM}, for a cell ahead of that pin, or {net NET}, for a cell behind the net's driver
proc balance_groups {groups points} {
  global balance_tolerance delay_cell fine_delay_cell coarse_delay
  set cells {}
  for {set round 0} {$round < 40} {incr round} {
    set means {}
    dict for {name group} $groups {
      lassign $group pins inside lead clock scene
      dict set means $name [expr {[lindex [group_latency $group $clock $scene] 0] + $lead}]
    }
    # the target stays the latest group of the first round, since a group that a cell takes past the others
    # would otherwise set a new target for them, round after round
    if {$round == 0} {
      set latest [tcl::mathfunc::max {*}[dict values $means]]
    }
    puts "balance: round $round [join [lmap {name mean} $means {format "%s %.1f" $name $mean}] {, }]"
    set added 0
    dict for {name mean} $means {
      if {$mean >= $latest - $balance_tolerance} {
        continue
      }
      lassign [dict get $points $name] kind object
      if {$kind eq "pin"} {
        set net [$object getNet]
        set box [$object getBBox]
        set loads [list $object]
      } else {
        set net $object
        set box [[driver_of $net] getBBox]
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      }
      set master [expr {$latest - $mean > $coarse_delay ? $delay_cell : $fine_delay_cell}]
      set cell [add_buffer "${name}_delay_$round" $master [um [$box xMin]] [expr {[um [$box yMin]] + 0.54 * ($round + 1)}] $net $loads]
      lappend cells [lindex $cell 0]
      incr added
    }
    if {$added == 0} {
      break
    }
    estimate_parasitics -placement
  }
  return $cells
}

proc report_groups {groups file} {
  global corners
  set out [open $file w]
  foreach corner $corners {
    dict for {name group} $groups {
      lassign $group pins inside lead clock scene
      set scene [regsub {ss$} $scene $corner]
      lassign [group_latency $group $clock $scene] mean least largest
      puts $out [format "%-8s %-19s mean %7.1f least %7.1f largest %7.1f spread %6.1f" $scene $name $mean $least $largest [expr {$largest - $least}]]
    }
  }
  close $out
}
