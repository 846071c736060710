source [file join [file dirname [info script]] .. .. flow common setup.tcl]
source $root/flow/svr_top/backend.tcl
source [file join [file dirname [info script]] queries.tcl]

# the start is the routed top that eco3 changes: each grade's top with eco2, or the derivative's top
foreach name {ECO3_START ECO3_DIR} {
  if {![info exists ::env($name)]} {
    error "eco3: $name is not set"
  }
}
set start [file normalize $::env(ECO3_START)]
set eco_dir [file normalize $::env(ECO3_DIR)]

read_top_libraries
read_db $start
set ::clock_tree_built 1
read_top_modes
if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)
}
set block [ord::get_db_block]
set report_dir $eco_dir/route/reports
file mkdir $report_dir
puts "eco3: start $start"

# every start cell keeps its place and the fill stays; only wires change
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
dict for {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# the two registers of phase_align whose AND forces the dividers, and the framer's output registers; each
# register's QN holds its complement
set align_stage2 [one_instance {^u_clocks\.align_stage2\$} align_stage2]
set align_previous [one_instance {^u_clocks\.align_previous\$} align_previous]
set sequencer_center [centroid [list $align_stage2 $align_previous]]
set stage2_n [pin_net $align_stage2 QN]
set previous_n [pin_net $align_previous QN]
set output_registers [dict create \
  blk_valid [one_instance {^u_framer\.blk_valid\$} "the framer's blk_valid register"] \
  blk_start [one_instance {^u_framer\.blk_start\$} "the framer's blk_start register"]]

# the release of the divider force, !(align_stage2 & align_previous), as an existing net: of several, the one
# nearest the sources, then the one nearest the registers
set values [cone_values [list $stage2_n $previous_n] 3]
set wanted [expr {[source_pattern 0 2] | [source_pattern 1 2]}]
set running ""
dict for {net value} $values {
  if {$value != $wanted} {
    continue
  }
  set source [driver $net]
  if {$source eq ""} {
    continue
  }
  set rank [list $net_depth($net) [distance [center [$source getInst]] $sequencer_center]]
  if {$running eq "" || [lindex $rank 0] < [lindex $running_rank 0] ||
      ([lindex $rank 0] == [lindex $running_rank 0] && [lindex $rank 1] < [lindex $running_rank 1])} {
    set running $net
    set running_rank $rank
  }
}
puts "eco3: [dict size $values] nets in the cone of [$stage2_n getName] and [$previous_n getName],\
  dividers not forced on [expr {$running eq "" ? "no net" : [$running getName]}]"

# spare clusters, each with its centre
set clusters [dict create]
foreach inst [instances {^spare_[0-9]+_[a-z0-9_]+$}] {
  regexp {^spare_([0-9]+)_(.+)$} [plain_name $inst] -> cluster role
  dict set clusters $cluster $role $inst
}
if {[dict size $clusters] == 0} {
  error "eco3: the start database has no spare cells"
}
set cluster_centers [dict create]
dict for {cluster cells} $clusters {
  dict set cluster_centers $cluster [centroid [dict values $cells]]
}

proc nearest_clusters {place} {
  global cluster_centers
  set order {}
  dict for {cluster center} $cluster_centers {
    lappend order [list $cluster [distance $center $place]]
  }
  return [lmap entry [lsort -real -index 1 $order] {lindex $entry 0}]
}

proc cluster_low {cluster} {
  set net [[ord::get_db_block] findNet spare_${cluster}_low]
  if {$net eq "NULL"} {
    error "eco3: cluster $cluster has no net spare_${cluster}_low"
  }
  return $net
}

# a spare is free while its inputs stay on its cluster's tie and its outputs are open
proc spare_free {inst low} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne $low} {
      return 0
    }
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

# edits clear dont_touch, which the spares and ties carry, and the flags come back after the edits
set touched_nets {}
set untouched {}
proc unlock {object} {
  global untouched
  if {[$object isDoNotTouch]} {
    $object setDoNotTouch 0
    lappend untouched $object
  }
}

proc touch {net} {
  global touched_nets
  if {$net ne "NULL" && [lsearch -exact $touched_nets $net] < 0} {
    lappend touched_nets $net
  }
}

proc attach {inst pin net} {
  unlock $inst
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old eq $net} {
    return
  }
  if {$old ne "NULL"} {
    unlock $old
    touch $old
    $iterm disconnect
  }
  unlock $net
  touch $net
  $iterm connect $net
}

set new_nets {}
proc new_net {name} {
  global new_nets
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType SIGNAL
  lappend new_nets $net
  return $net
}

# a free spare of a role, from the clusters nearest a place
set used {}
set taken {}
proc take_spare {pattern purpose place} {
  global clusters used taken
  foreach cluster [nearest_clusters $place] {
    set low [cluster_low $cluster]
    dict for {role inst} [dict get $clusters $cluster] {
      if {[string match $pattern $role] && [lsearch -exact $taken $inst] < 0 && [spare_free $inst $low]} {
        lappend taken $inst
        lappend used [list $cluster [$inst getName] [[$inst getMaster] getName] $purpose]
        return $inst
      }
    }
  }
  error "eco3: no free spare $pattern left for $purpose"
}

# a gate on spares: the inputs move off the tie, and the output gets a net of its own
proc gate {pattern purpose output connections place} {
  set inst [take_spare $pattern $purpose $place]
  dict for {pin net} $connections {
    attach $inst $pin $net
  }
  set net [new_net eco3_$output]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      attach $inst [[$iterm getMTerm] getName] $net
    }
  }
  return $net
}

# block_output_enable, stored as is by a spare flop beside the sequencer: its D is the release of the force,
# and its QN, the enable's complement, gates the outputs
set flop [take_spare flop block_output_enable $sequencer_center]
if {$running eq ""} {
  set forced [gate nor2_* "divider force" divider_force [dict create A $stage2_n B $previous_n] $sequencer_center]
  set running [gate inv_* "dividers not forced" dividers_running [dict create A $forced] $sequencer_center]
}
set enable_n [new_net eco3_block_output_enable_n]
attach $flop D $running
attach $flop QN $enable_n

# each output: its port driver stays, and takes the framer's register gated by the enable. Behind an inverter
# the driver's input becomes register_n | enable_n, behind a buffer register & enable; either is a NOR2 and an
# inverter from the cluster nearest the driver.
set port_lines {}
dict for {port register} $output_registers {
  set port_driver [driver [port_net $port]]
  if {$port_driver eq ""} {
    error "eco3: $port has no driver"
  }
  set port_cell [$port_driver getInst]
  set inputs {}
  foreach iterm [$port_cell getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs [[$iterm getMTerm] getName]
    }
  }
  if {[llength $inputs] != 1} {
    error "eco3: the driver of $port, [[$port_cell getMaster] getName] [$port_cell getName], has [llength $inputs] inputs"
  }
  set input_pin [lindex $inputs 0]
  set old [pin_net $port_cell $input_pin]
  set register_n [pin_net $register QN]
  set master [[$port_cell getMaster] getName]
  set place [center $port_cell]
  if {[string match INV* $master]} {
    if {$old ne $register_n} {
      error "eco3: the inverter driving $port reads [$old getName], not [$register getName]/QN"
    }
    set gated_n [gate nor2_* "$port gated" ${port}_gated [dict create A $old B $enable_n] $place]
    set new [gate inv_* "$port gated, inverted for its port driver" ${port}_gated_n [dict create A $gated_n] $place]
  } elseif {[copy_input $port_cell] ne ""} {
    set old_n [gate inv_* "$port before eco3, inverted" ${port}_old_n [dict create A $old] $place]
    set new [gate nor2_* "$port gated" ${port}_gated [dict create A $old_n B $enable_n] $place]
  } else {
    error "eco3: $port is driven by $master [$port_cell getName], neither an inverter nor a buffer"
  }
  attach $port_cell $input_pin $new
  lappend port_lines "$port: [$port_cell getName] ($master) now reads [$new getName]"
}
puts "eco3: [join $port_lines {; }]"

# the rewired gates, simulated from the sources: the flop's QN and each register's QN
set sources [list $stage2_n $previous_n $enable_n]
dict for {port register} $output_registers {
  lappend sources [pin_net $register QN]
}
set count [llength $sources]
set mask [expr {(1 << (1 << $count)) - 1}]
set values [cone_values $sources 4]
set expected_running [expr {[source_pattern 0 $count] | [source_pattern 1 $count]}]
if {![dict exists $values $running] || [dict get $values $running] != $expected_running} {
  error "eco3: the D of the enable's flop, [$running getName], is not !(align_stage2 & align_previous)"
}
set index 3
dict for {port register} $output_registers {
  # port = register & enable, from the complements held by the QN pins
  set expected [expr {~[source_pattern $index $count] & ~[source_pattern 2 $count] & $mask}]
  set port_value [expr {[dict exists $values [port_net $port]] ? [dict get $values [port_net $port]] : ""}]
  if {$port_value ne $expected} {
    error "eco3: $port is not its register gated by the enable"
  }
  incr index
}
puts "eco3: the enable's next state and both outputs simulated as intended"

# clock, scan enable and scan chain of the spare flop, from the nearest clk_sample flops
proc sample_flop {inst} {
  if {![[$inst getMaster] isSequential] || [$inst findITerm CLK] eq "NULL" || [[$inst findITerm CLK] getNet] eq "NULL"} {
    return 0
  }
  set pin [sta::find_pin "[$inst getName]/CLK"]
  if {$pin eq "NULL" || $pin eq ""} {
    return 0
  }
  set names {}
  foreach clock [get_property $pin clocks] {
    lappend names [get_name $clock]
  }
  return [expr {$names eq "clk_sample"}]
}
set flop_center [center $flop]
set neighbours {}
foreach inst [$block getInsts] {
  if {$inst ne $flop && [[$inst getMaster] isSequential] && [$inst findITerm SE] ne "NULL"} {
    lappend neighbours [list $inst [distance [center $inst] $flop_center]]
  }
}
set neighbours [lsort -real -index 1 $neighbours]
set leaf ""
foreach entry $neighbours {
  set inst [lindex $entry 0]
  if {![sample_flop $inst]} {
    continue
  }
  set clock_net [pin_net $inst CLK]
  set source [driver $clock_net]
  if {$source eq "" || [copy_input [$source getInst]] eq ""} {
    continue
  }
  set leaf $clock_net
  foreach sink [loads $clock_net] {
    if {[[$sink getMTerm] getName] ne "CLK" || ![sample_flop [$sink getInst]]} {
      set leaf ""
      break
    }
  }
  if {$leaf ne ""} {
    set scan_enable [pin_net $inst SE]
    break
  }
}
if {$leaf eq ""} {
  error "eco3: no clk_sample leaf net near [$flop getName]"
}
attach $flop CLK $leaf
attach $flop SE $scan_enable

# chains, each from its scan output back to its scan input through flops, buffers and lockup latches
set chains {}
foreach port $scan_out_ports {
  set chain {}
  set net [[$block findBTerm $port] getNet]
  while {[llength [$net getBTerms]] == 0 || [[lindex [$net getBTerms] 0] getIoType] ne "INPUT"} {
    set source [driver $net]
    if {$source eq "" || [llength $chain] > 2 * $max_chain_length} {
      error "eco3: the chain of $port cannot be traced at [$net getName]"
    }
    set inst [$source getInst]
    set master [[$inst getMaster] getName]
    if {[$inst findITerm SI] ne "NULL"} {
      lappend chain $inst
      set net [pin_net $inst SI]
    } elseif {[[$inst getMaster] isSequential] && [$inst findITerm D] ne "NULL"} {
      set net [pin_net $inst D]
    } elseif {[copy_input $inst] ne ""} {
      set net [pin_net $inst [lindex [copy_input $inst] 0]]
    } else {
      error "eco3: the chain of $port passes $master [$inst getName]"
    }
  }
  lappend chains $port [lreverse $chain]
}

# the link between two clk_sample flops nearest the spare flop, on a chain with room for one more
set link ""
dict for {port chain} $chains {
  if {[llength $chain] + 1 > $max_chain_length} {
    continue
  }
  for {set index 1} {$index < [llength $chain]} {incr index} {
    set previous [lindex $chain [expr {$index - 1}]]
    set following [lindex $chain $index]
    set source [driver [pin_net $following SI]]
    if {$source eq "" || [$source getInst] ne $previous} {
      continue
    }
    # a synchronizer's first stage keeps its second stage behind it on the chain
    if {[regexp {\.u_stage1$} [$previous getName]]} {
      continue
    }
    set cost [expr {[distance [center $previous] $flop_center] + [distance [center $following] $flop_center]}]
    if {$link ne "" && $cost >= [lindex $link 3]} {
      continue
    }
    if {[sample_flop $previous] && [sample_flop $following]} {
      set link [list $port $previous $following $cost [llength $chain]]
    }
  }
}
if {$link eq ""} {
  error "eco3: no link between two clk_sample flops for [$flop getName]"
}
lassign $link chain_port previous following
attach $flop SI [pin_net $previous QN]
attach $following SI $enable_n
puts "eco3: [$flop getName] on [$leaf getName] and [$scan_enable getName], D on [$running getName], between\
  [$previous getName] and [$following getName] on the chain of $chain_port ([expr {[lindex $link 4] + 1}] flops)"

foreach object $untouched {
  $object setDoNotTouch 1
}

# the nets whose pins changed lose their wires and are routed again
foreach net $touched_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $report_dir/congestion.rpt
lassign [split $routing_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $report_dir/drc.rpt -verbose 1
puts "eco3: [llength $touched_nets] nets routed again"

# records
set roles [dict create]
foreach entry $used {
  lassign $entry cluster name master purpose
  dict lappend roles [list $cluster $name $master] $purpose
}
set file [open $eco_dir/route/spares_used.csv w]
puts $file "cluster,instance,master,role"
dict for {cell purposes} $roles {
  lassign $cell cluster name master
  puts $file "$cluster,$name,$master,\"[join [lsort -unique $purposes] {; }]\""
}
close $file
set file [open $eco_dir/route/nets.csv w]
puts $file "net,change,wire_um"
set total 0
foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $touched_nets] {
  set length [expr {[$net getWire] eq "NULL" ? 0 : [[$net getWire] getLength]}]
  incr total $length
  set change [expr {$net in $new_nets ? "new" : [llength [$net getITerms]] < 2 ? "unloaded" : "pins changed"}]
  puts $file "[$net getName],$change,[microns $length]"
}
close $file
puts "eco3: [dict size $roles] spare cells used,\
  [llength $touched_nets] nets with [microns $total] um of wire"
save_stage $eco_dir/route $design
