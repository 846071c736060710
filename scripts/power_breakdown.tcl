# LIBERTY_FILES, LAYOUT, PARASITICS, PORTS_SDC and TABLE come from scripts/power_breakdown.py, which takes them
# from the sign-off run's power script

foreach lib [split $::env(LIBERTY_FILES) "\n"] {
  read_liberty $lib
}
read_db $::env(LAYOUT)

# the extraction names its divider in the header, as sign-off reads it
set spef $::env(PARASITICS)
set stream [open $spef]
set divider ""
while {[gets $stream line] >= 0} {
  if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
    break
  }
}
close $stream
if {$divider eq ""} {
  error "$spef has no *DIVIDER line"
}
sta::set_path_divider $divider
read_spef $spef
sta::set_path_divider /

set_cmd_units -time ns -capacitance pF -resistance kOhm
source $::env(PORTS_SDC)

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set table [open $::env(TABLE) w]

# masters
set masters {}
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
dict for {name master} $masters {
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  set file -
  set cells [get_lib_cells -quiet */$name]
  if {[llength $cells] > 0} {
    set file [get_property [get_property [lindex $cells 0] library] filename]
  }
  puts $table [join [list cell $name [format %.6f $area] $file] \t]
}

# instances and their connections
foreach inst [$block getInsts] {
  set name [$inst getName]
  puts $table [join [list instance $name [[$inst getMaster] getName]] \t]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set net_name [expr {$net eq "NULL" ? "-" : [$net getName]}]
    puts $table [join [list pin $name [[$iterm getMTerm] getName] [$iterm getIoType] $net_name] \t]
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  puts $table [join [list port [$bterm getName] [$bterm getIoType] [[$bterm getNet] getName]] \t]
}

# net capacitance at the typical corner, in farads
set scene [sta::cmd_scene]
foreach net [get_nets *] {
  puts $table [join [list net [get_full_name $net] [$net pin_capacitance $scene max] \
    [$net wire_capacitance $scene max] [$net capacitance $scene max]] \t]
}

# register clock pins, slews in ns
foreach pin [all_registers -clock_pins] {
  puts $table [join [list clock_pin [get_full_name [$pin instance]] [get_property $pin lib_pin_name] \
    [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]] \t]
}

puts $table end
close $table
