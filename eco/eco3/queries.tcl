proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

# instances whose name, without the escapes of the database, matches a regular expression
proc instances {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp -- $pattern [plain_name $inst]]} {
      lappend found $inst
    }
  }
  return $found
}

proc one_instance {pattern what} {
  set found [instances $pattern]
  if {[llength $found] != 1} {
    error "eco3: [llength $found] instances match $what ($pattern), one expected"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco3: [$inst getName]/$pin is unconnected"
  }
  return $net
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {from to} {
  lassign $from x0 y0
  lassign $to x1 y1
  return [expr {hypot($x1 - $x0, $y1 - $y0)}]
}

proc centroid {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    lassign [center $inst] cx cy
    set x [expr {$x + $cx}]
    set y [expr {$y + $cy}]
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

proc microns {value} {
  return [format %.2f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

# Liberty functions of a master's outputs, as expressions over in(PIN), or none for a sequential cell
proc cell_functions {master_name} {
  global function_cache
  if {[info exists function_cache($master_name)]} {
    return $function_cache($master_name)
  }
  set functions {}
  set cell [lindex [get_lib_cells -quiet */$master_name] 0]
  if {$cell ne ""} {
    set inputs {}
    foreach pin [get_lib_pins -of_objects $cell] {
      if {[get_property $pin direction] eq "input"} {
        lappend inputs [get_property $pin name]
      }
    }
    foreach pin [get_lib_pins -of_objects $cell] {
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set text [get_property $pin function]
      set names [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $text]
      if {$text eq "" || [llength [lsearch -all -inline -not -regexp $names "^([join $inputs |])\$"]] > 0} {
        set functions {}
        break
      }
      set expression [string map {! ~ * & + |} $text]
      regsub -all {\m1\M} $expression {(~0)} expression
      regsub -all {([A-Za-z_][A-Za-z0-9_]*)} $expression {$in(\1)} expression
      lappend functions [get_property $pin name] $expression
    }
  }
  set function_cache($master_name) $functions
  return $functions
}

proc port_net {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "eco3: no port $port, or no net on it"
  }
  return [$bterm getNet]
}

# a buffer or delay cell: one output that copies its one input
proc copy_input {inst} {
  set functions [cell_functions [[$inst getMaster] getName]]
  if {[llength $functions] == 2 && [regexp {^\$in\((\w+)\)$} [lindex $functions 1] -> input]} {
    return [list $input [lindex $functions 0]]
  }
  return {}
}

# the net behind an input port's buffers, where the logic starts
proc after_port {port} {
  set net [port_net $port]
  while {1} {
    set sinks [loads $net]
    if {[llength $sinks] != 1} {
      return $net
    }
    set inst [[lindex $sinks 0] getInst]
    set pins [copy_input $inst]
    if {$pins eq "" || [[[lindex $sinks 0] getMTerm] getName] ne [lindex $pins 0]} {
      return $net
    }
    set net [pin_net $inst [lindex $pins 1]]
  }
}

# the buffer nearest the logic in the chain that drives an output port
proc port_buffer {port} {
  set net [port_net $port]
  set buffer ""
  while {1} {
    set source [driver $net]
    if {$source eq ""} {
      break
    }
    set inst [$source getInst]
    set pins [copy_input $inst]
    if {$pins eq ""} {
      break
    }
    set buffer $inst
    set net [pin_net $inst [lindex $pins 0]]
  }
  if {$buffer eq ""} {
    error "eco3: $port has no port buffer"
  }
  return $buffer
}

# the value of a net driven by a tie cell, or none
proc tie_value {net} {
  set source [driver $net]
  if {$source eq ""} {
    return ""
  }
  set inst [$source getInst]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return ""
    }
  }
  set functions [cell_functions [[$inst getMaster] getName]]
  set pin [[$source getMTerm] getName]
  if {![dict exists $functions $pin]} {
    return ""
  }
  return [expr [dict get $functions $pin]]
}

# values of every net that depends on the source nets alone, as bit vectors over all their combinations;
# depth counts the cells from the sources
proc source_pattern {index count} {
  set run [expr {1 << $index}]
  set unit [expr {((1 << $run) - 1) << $run}]
  return [expr {$unit * ((1 << (1 << $count)) - 1) / ((1 << (2 * $run)) - 1)}]
}

proc cone_values {sources levels} {
  global net_depth
  set count [llength $sources]
  set mask [expr {(1 << (1 << $count)) - 1}]
  set values [dict create]
  set frontier {}
  set index 0
  foreach net $sources {
    dict set values $net [source_pattern $index $count]
    set net_depth($net) 0
    lappend frontier $net
    incr index
  }
  for {set level 1} {$level <= $levels && [llength $frontier] > 0} {incr level} {
    set next {}
    foreach net $frontier {
      foreach sink [loads $net] {
        set inst [$sink getInst]
        set functions [cell_functions [[$inst getMaster] getName]]
        if {[llength $functions] == 0} {
          continue
        }
        array unset in
        set complete 1
        foreach iterm [$inst getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          set input [$iterm getNet]
          if {$input ne "NULL" && ![dict exists $values $input]} {
            set constant [tie_value $input]
            if {$constant ne ""} {
              dict set values $input [expr {$constant & $mask}]
            }
          }
          if {$input eq "NULL" || ![dict exists $values $input]} {
            set complete 0
            break
          }
          set in([[$iterm getMTerm] getName]) [dict get $values $input]
        }
        if {!$complete} {
          continue
        }
        foreach {pin expression} $functions {
          set output [[$inst findITerm $pin] getNet]
          if {$output eq "NULL" || [dict exists $values $output]} {
            continue
          }
          dict set values $output [expr "($expression) & $mask"]
          set net_depth($output) $level
          lappend next $output
        }
      }
    }
    set frontier $next
  }
  return $values
}
