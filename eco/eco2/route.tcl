source [file join [file dirname [info script]] .. .. flow common setup.tcl]
source $root/flow/svr_top/backend.tcl
source [file join [file dirname [info script]] queries.tcl]

# the 1.0 GHz grade starts from eco1's top, the 1.2 GHz grade from its own final top
set eco_dir [file join [file dirname $build_dir] eco2]
if {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
  set start $build_dir/final/$design.odb
} else {
  set start $root/build/eco1/final/$design.odb
}
if {[info exists ::env(ECO2_START)]} {
  set start [file normalize $::env(ECO2_START)]
}
if {[info exists ::env(ECO2_DIR)]} {
  set eco_dir [file normalize $::env(ECO2_DIR)]
}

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
puts "eco2: start $start"

# every start cell keeps its place and the fill stays; only wires change
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
dict for {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# register bank
set bank_registers {}
foreach inst [instances {^u_regbank\.}] {
  if {[[$inst getMaster] isSequential]} {
    lappend bank_registers $inst
  }
}
set bank_center [centroid $bank_registers]
set data_write [one_instance {^u_regbank\.data_write\$} data_write]
set data_read [one_instance {^u_regbank\.data_read\$} data_read]
set address {}
for {set bit 0} {$bit < 10} {incr bit} {
  lappend address [one_instance "^u_regbank\\.data_address\\\[$bit\\\]\\\$" "data_address\[$bit\]"]
}

# both stages of the synchronizer invert, so the second one's QN is its output, datapath_running, and
# DP_RESET is the complement of that net
set reset_stage [one_instance {^u_regbank\.u_datapath_reset_sync\.u_stage2$} "the DP_RESET synchronizer"]
set fabric_reset [after_port ahb_hresetn]
set write_bit [after_port {ahb_hwdata[4]}]
set read_buffer [port_buffer {ahb_hrdata[4]}]
set read_old [pin_net $read_buffer [lindex [copy_input $read_buffer] 0]]
puts "eco2: [llength $bank_registers] register bank registers, ahb_hresetn [$fabric_reset getName],\
  ahb_hwdata\[4\] [$write_bit getName], ahb_hrdata\[4\] buffer [$read_buffer getName] on [$read_old getName]"

# the sources, by the value of their net: each register's QN holds its complement
set sources [list [pin_net $data_write QN] [pin_net $data_read QN]]
foreach register $address {
  lappend sources [pin_net $register QN]
}
lappend sources [pin_net $reset_stage QN] $fabric_reset $write_bit
set values [cone_values $sources 6]
set count [llength $sources]
set mask [expr {(1 << (1 << $count)) - 1}]
proc source_value {index} {
  global count
  return [source_pattern $index $count]
}

# data_address == 5, from the QN of each address register
proc status_decode {} {
  global mask
  set match $mask
  for {set bit 0} {$bit < 10} {incr bit} {
    set value [expr {~[source_value [expr {$bit + 2}]] & $mask}]
    if {(5 >> $bit) & 1} {
      set match [expr {$match & $value}]
    } else {
      set match [expr {$match & ~$value & $mask}]
    }
  }
  return $match
}
set status_address [status_decode]
set targets [dict create \
  write [expr {~[source_value 0] & $mask}] \
  read [expr {~[source_value 1] & $mask}] \
  status_address $status_address \
  write_status [expr {~[source_value 0] & $status_address & $mask}] \
  status_read [expr {~[source_value 1] & $status_address & $mask}] \
  datapath_reset [expr {~[source_value 12] & $mask}] \
  fabric_reset [source_value 13] \
  write_bit [source_value 14]]

# the signals found, by name and polarity. Of several nets with one function the one nearest the source is
# taken, then the one nearest the register bank. hwdata[4] is taken behind the most buffers instead, where
# the hold repair of the registers that read it left it, since its path to the new flop is short in shift.
set signals [dict create]
dict for {name target} $targets {
  foreach polarity {1 0} {
    set wanted [expr {$polarity ? $target : ~$target & $mask}]
    set best ""
    dict for {net value} $values {
      if {$value != $wanted} {
        continue
      }
      set source [driver $net]
      set place [expr {$source eq "" ? $bank_center : [center [$source getInst]]}]
      set depth [expr {$name eq "write_bit" ? -$net_depth($net) : $net_depth($net)}]
      set rank [list $depth [distance $place $bank_center]]
      if {$best eq "" || [lindex $rank 0] < [lindex $best_rank 0] ||
          ([lindex $rank 0] == [lindex $best_rank 0] && [lindex $rank 1] < [lindex $best_rank 1])} {
        set best $net
        set best_rank $rank
      }
    }
    if {$best ne ""} {
      dict set signals $name,$polarity $best
    }
  }
}
foreach name {write read datapath_reset fabric_reset write_bit} {
  if {![dict exists $signals $name,1] && ![dict exists $signals $name,0]} {
    error "eco2: no net carries $name"
  }
}
foreach decode {write_status status_read} {
  if {![dict exists $signals $decode,1] && ![dict exists $signals $decode,0] &&
      ![dict exists $signals status_address,1] && ![dict exists $signals status_address,0]} {
    error "eco2: neither $decode nor the STATUS address decode is carried by a net"
  }
}
set found_lines {}
foreach key [lsort [dict keys $signals]] {
  lassign [split $key ,] name polarity
  lappend found_lines "[expr {$polarity ? "" : "!"}]$name=[[dict get $signals $key] getName]"
}
puts "eco2: [dict size $values] nets in the cones, found [join $found_lines {, }]"

# spare clusters, each with its centre
set clusters [dict create]
foreach inst [instances {^spare_[0-9]+_[a-z0-9_]+$}] {
  regexp {^spare_([0-9]+)_(.+)$} [plain_name $inst] -> cluster role
  dict set clusters $cluster $role $inst
}
if {[dict size $clusters] == 0} {
  error "eco2: the start database has no spare cells"
}
set cluster_centers [dict create]
dict for {cluster cells} $clusters {
  dict set cluster_centers $cluster [centroid [dict values $cells]]
}

# clusters by distance from a place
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
    error "eco2: cluster $cluster has no net spare_${cluster}_low"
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

# spares are taken from the clusters nearest the register bank's registers unless a place is given
set used {}
set taken {}
proc take_spare {pattern purpose {place ""}} {
  global bank_center clusters used taken
  if {$place eq ""} {
    set place $bank_center
  }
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
  error "eco2: no free spare $pattern left for $purpose"
}

# a gate on spares: the inputs move off the tie unless they stay low, and the output gets a net of its own
proc gate {pattern purpose output connections {place ""}} {
  set inst [take_spare $pattern $purpose $place]
  dict for {pin net} $connections {
    if {$net ne "low"} {
      attach $inst $pin $net
    }
  }
  set net [new_net eco2_$output]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      attach $inst [[$iterm getMTerm] getName] $net
    }
  }
  return $net
}

# a signal in the wanted polarity, found or through a spare inverter
proc signal {name polarity} {
  global signals
  if {[dict exists $signals $name,$polarity]} {
    return [dict get $signals $name,$polarity]
  }
  if {![dict exists $signals $name,[expr {!$polarity}]]} {
    error "eco2: no net carries $name"
  }
  set other [dict get $signals $name,[expr {!$polarity}]]
  set net [gate inv_* "[expr {$polarity ? "" : "!"}]$name" [expr {$polarity ? $name : "${name}_n"}] [dict create A $other]]
  dict set signals $name,$polarity $net
  return $net
}

# reset_seen, stored as is by the spare flop, whose QN gives its complement
set flop [take_spare flop reset_seen]
set seen_n [new_net eco2_reset_seen_n]
attach $flop QN $seen_n

# next state: ahb_hresetn & (datapath_reset | (reset_seen & !(write_status & hwdata[4])))
foreach decode {write_status status_read} register {write read} {
  if {![dict exists $signals $decode,1] && ![dict exists $signals $decode,0]} {
    dict set signals $decode,0 [gate nand2_* !$decode ${decode}_n \
      [dict create A [signal $register 1] B [signal status_address 1]]]
  }
}
set keep [gate aoi22 "reset_seen & !(write_status & hwdata\[4\])" reset_seen_keep \
  [dict create A1 [signal write_status 1] A2 [signal write_bit 1] B1 $seen_n B2 $seen_n]]
set clear [gate nor2_* "!(datapath_reset | keep)" reset_seen_clear \
  [dict create A [signal datapath_reset 1] B $keep]]
set next [gate nor2_* "next state" reset_seen_next [dict create A $clear B [signal fabric_reset 0]]]
attach $flop D $next

# read data: ahb_hrdata[4] | (status_read & reset_seen), spliced in ahead of the port buffer
set read_old_n [gate inv_* "!ahb_hrdata\[4\] before eco2" hrdata4_old_n [dict create A $read_old]]
set read_new [gate oai22 "ahb_hrdata\[4\]" hrdata4 \
  [dict create A1 $seen_n A2 [signal status_read 0] B1 $read_old_n B2 low]]
attach $read_buffer [lindex [copy_input $read_buffer] 0] $read_new
puts "eco2: next state and read data on [expr {[llength $used] - 1}] spare cells"

# the rewired gates, simulated from the same sources with reset_seen and the old read data added
set count [expr {[llength $sources] + 2}]
set mask [expr {(1 << (1 << $count)) - 1}]
set values [cone_values [concat $sources [list $seen_n $read_old]] 8]
set seen [expr {~[source_value 15] & $mask}]
set write_status [expr {~[source_value 0] & [status_decode]}]
set status_read [expr {~[source_value 1] & [status_decode]}]
set expected_next [expr {[source_value 13] & (~[source_value 12] | ($seen & ~($write_status & [source_value 14]))) & $mask}]
set expected_read [expr {[source_value 16] | ($status_read & $seen)}]
if {![dict exists $values $next] || [dict get $values $next] != $expected_next} {
  error "eco2: the next state of reset_seen on [$next getName] is not the one intended"
}
if {![dict exists $values $read_new] || [dict get $values $read_new] != $expected_read} {
  error "eco2: ahb_hrdata\[4\] on [$read_new getName] is not the one intended"
}
puts "eco2: next state and read data simulated as intended"

# clock, scan enable and scan chain of the spare flop, from the nearest clk_fabric flops
proc fabric_flop {inst} {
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
  return [expr {$names eq "clk_fabric"}]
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
  if {![fabric_flop $inst]} {
    continue
  }
  set clock_net [pin_net $inst CLK]
  set source [driver $clock_net]
  if {$source eq "" || [copy_input [$source getInst]] eq ""} {
    continue
  }
  set leaf $clock_net
  foreach sink [loads $clock_net] {
    if {[[$sink getMTerm] getName] ne "CLK" || ![fabric_flop [$sink getInst]]} {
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
  error "eco2: no clk_fabric leaf net near [$flop getName]"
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
      error "eco2: the chain of $port cannot be traced at [$net getName]"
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
      error "eco2: the chain of $port passes $master [$inst getName]"
    }
  }
  lappend chains $port [lreverse $chain]
}

# the link between two clk_fabric flops nearest the spare flop, on a chain with room for one more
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
    if {[fabric_flop $previous] && [fabric_flop $following]} {
      set link [list $port $previous $following $cost [llength $chain]]
    }
  }
}
if {$link eq ""} {
  error "eco2: no link between two clk_fabric flops for [$flop getName]"
}
lassign $link chain_port previous following
attach $flop SI [pin_net $previous QN]
attach $following SI $seen_n
puts "eco2: [$flop getName] on [$leaf getName] and [$scan_enable getName], between [$previous getName] and\
  [$following getName] on the chain of $chain_port ([expr {[lindex $link 4] + 1}] flops)"

# metal revision: each bit whose value changes moves its loads to a constant of the new value from the spares
# nearest them, and the old tie cell keeps its output net, unloaded. A 0 is the cluster's TIELO net. A 1 comes
# from a spare inverter on that net, because a spare TIEHI, whose only pin is open in the start, would count
# as an added cell.
set revision 0x02
set old_revision 0
for {set bit 0} {$bit < 8} {incr bit} {
  set tie [one_instance "^u_regbank\\.u_revision\\.g_bit\\\[$bit\\\]\\.g_(high|low)\\.u_cell\$" "revision bit $bit"]
  set master [[$tie getMaster] getName]
  if {[string match TIEHI* $master]} {
    set old_revision [expr {$old_revision | (1 << $bit)}]
    set old 1
  } elseif {[string match TIELO* $master]} {
    set old 0
  } else {
    error "eco2: revision bit $bit is a $master"
  }
  set value [expr {($revision >> $bit) & 1}]
  if {$value == $old} {
    continue
  }
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  set net [$output getNet]
  set sinks [loads $net]
  if {[llength $sinks] == 0} {
    error "eco2: revision bit $bit has no loads"
  }
  set place [centroid [lmap sink $sinks {$sink getInst}]]
  if {$value} {
    set target [gate inv_* "revision bit $bit" revision_$bit [dict create A low] $place]
  } else {
    set cluster [lindex [nearest_clusters $place] 0]
    set target [cluster_low $cluster]
    set low_tie [dict get $clusters $cluster tielo]
    lappend used [list $cluster [$low_tie getName] [[$low_tie getMaster] getName] "revision bit $bit"]
  }
  foreach sink $sinks {
    attach [$sink getInst] [[$sink getMTerm] getName] $target
  }
  puts "eco2: revision bit $bit moves [llength $sinks] loads from [$tie getName] to [$target getName]"
}
puts [format "eco2: revision 0x%02X -> 0x%02X" $old_revision $revision]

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
puts "eco2: [llength $touched_nets] nets routed again"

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
puts "eco2: [dict size $roles] spare cells used,\
  [llength $touched_nets] nets with [microns $total] um of wire"
save_stage $eco_dir/route $design
