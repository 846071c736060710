# LEVEL names the settings under flow/; exits 1 on an illegal placement or a supply pin off its net

set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/common/kit.tcl
source $root/flow/$::env(LEVEL)/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $extra_lefs] {
  read_lef $lef
}
read_def $build_dir/place/$design.def

set block [ord::get_db_block]
set failures 0

# placement and macros
if {[catch {check_placement -verbose} message]} {
  puts "FAIL placement: $message"
  incr failures
}
set die [$block getDieArea]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    puts "FAIL macro [$inst getName] is not placed"
    incr failures
  } elseif {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    puts "FAIL macro [$inst getName] lies outside the die"
    incr failures
  }
}

# every supply pin on a supply net
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    incr supply_pins
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      puts "FAIL [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      incr failures
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} && [llength [$net getSWires]] == 0} {
    puts "FAIL supply net [$net getName] has no grid"
    incr failures
  }
}

puts "placed $design: $supply_pins supply pins checked, $failures failures"
if {$failures > 0} {
  puts "check_placed FAIL"
  exit 1
}
puts "check_placed PASS"
