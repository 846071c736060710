# spare cell clusters for metal-only changes, fixed on a grid over the standard-cell rows before global
# placement; needs spare_pitch, spare_reach and spare_macro_margin from the level's settings

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# one cluster
set spare_masters {
  flop SDFHx1_ASAP7_75t_R
  nand2_0 NAND2xp5_ASAP7_75t_R
  nand2_1 NAND2xp5_ASAP7_75t_R
  nor2_0 NOR2xp33_ASAP7_75t_R
  nor2_1 NOR2xp33_ASAP7_75t_R
  inv_0 INVx1_ASAP7_75t_R
  inv_1 INVx1_ASAP7_75t_R
  aoi22 AOI22xp5_ASAP7_75t_R
  oai22 OAI22xp33_ASAP7_75t_R
  xor2 XOR2xp5_ASAP7_75t_R
  buf BUFx2_ASAP7_75t_R
  tiehi TIEHIx1_ASAP7_75t_R
  tielo TIELOx1_ASAP7_75t_R
}

# a cluster stands in one row, or in three rows (1.51 um wide) where a channel beside a macro is narrower
set spare_shapes {
  {{flop nand2_0 nand2_1 nor2_0 nor2_1 inv_0 inv_1 aoi22 oai22 xor2 buf tiehi tielo}}
  {{flop inv_0} {nand2_0 nand2_1 nor2_0 nor2_1 inv_1 aoi22} {oai22 xor2 buf tiehi tielo}}
}
proc row_width {roles} {
  global db spare_masters
  set width 0
  foreach role $roles {
    incr width [[$db findMaster [dict get $spare_masters $role]] getWidth]
  }
  return $width
}

# free spans of each row, between taps, macros with their margin and placement blockages
set margin [expr {round($spare_macro_margin * $dbu)}]
set obstacles {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    continue
  }
  set box [$inst getBBox]
  set extra [expr {[[$inst getMaster] isBlock] ? $margin : 0}]
  lappend obstacles [list [expr {[$box xMin] - $extra}] [expr {[$box yMin] - $extra}] \
    [expr {[$box xMax] + $extra}] [expr {[$box yMax] + $extra}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set rows {}
set rows_at {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y0 [$box yMin]
  set y1 [$box yMax]
  set taken {}
  foreach obstacle $obstacles {
    lassign $obstacle ox0 oy0 ox1 oy1
    if {$oy0 < $y1 && $oy1 > $y0 && $ox0 < [$box xMax] && $ox1 > [$box xMin]} {
      lappend taken [list $ox0 $ox1]
    }
  }
  set spans {}
  set x [$box xMin]
  foreach interval [lsort -integer -index 0 $taken] {
    lassign $interval tx0 tx1
    if {$tx0 > $x} {
      lappend spans [list $x $tx0]
    }
    set x [expr {max($x, $tx1)}]
  }
  if {$x < [$box xMax]} {
    lappend spans [list $x [$box xMax]]
  }
  dict lappend rows_at $y0 [llength $rows]
  lappend rows [list $row $y0 $y1 [lindex [$row getOrigin] 0] [$row getSpacing] $spans]
}

# the site nearest to x at which a width fits in a row with a free site on each side, or {}
proc nearest_site {index x width} {
  global rows
  lassign [lindex $rows $index] row y0 y1 origin site spans
  set best {}
  foreach span $spans {
    lassign $span sx0 sx1
    set low [expr {$origin + $site * int(ceil(double($sx0 + $site - $origin) / $site))}]
    set high [expr {$origin + $site * int(floor(double($sx1 - $site - $width - $origin) / $site))}]
    if {$high < $low} {
      continue
    }
    set candidate [expr {$origin + $site * int(round(double($x - $origin) / $site))}]
    set candidate [expr {min(max($candidate, $low), $high)}]
    if {$best eq "" || abs($candidate - $x) < abs($best - $x)} {
      set best $candidate
    }
  }
  return $best
}

# the row directly above a row that holds a width at a given site, or {}
proc row_above {index left width} {
  global rows rows_at
  set y1 [lindex $rows $index 2]
  if {![dict exists $rows_at $y1]} {
    return {}
  }
  foreach above [dict get $rows_at $y1] {
    if {[nearest_site $above $left $width] == $left} {
      return $above
    }
  }
  return {}
}

# a cluster centred as near to a point as the rows allow, within the given reach of it in x and y; the
# rows' spans are split around it, keeping a site free on each side
set clusters {}
proc place_cluster {x y reach} {
  global rows clusters spare_shapes
  foreach shape $spare_shapes {
    set widths {}
    foreach roles $shape {
      lappend widths [row_width $roles]
    }
    set width [tcl::mathfunc::max {*}$widths]
    set best {}
    set best_distance {}
    for {set index 0} {$index < [llength $rows]} {incr index} {
      set y0 [lindex $rows $index 1]
      set height [expr {[llength $shape] * ([lindex $rows $index 2] - $y0)}]
      set dy [expr {abs($y0 + $height / 2.0 - $y)}]
      if {$dy > $reach} {
        continue
      }
      set left [nearest_site $index [expr {$x - $width / 2}] $width]
      if {$left eq ""} {
        continue
      }
      set dx [expr {abs($left + $width / 2.0 - $x)}]
      if {$dx > $reach} {
        continue
      }
      set stack [list $index]
      while {[llength $stack] < [llength $shape]} {
        set above [row_above [lindex $stack end] $left $width]
        if {$above eq ""} {
          break
        }
        lappend stack $above
      }
      if {[llength $stack] < [llength $shape]} {
        continue
      }
      set distance [expr {hypot($dx, $dy)}]
      if {$best eq "" || $distance < $best_distance} {
        set best [list $stack $left]
        set best_distance $distance
      }
    }
    if {$best ne ""} {
      break
    }
  }
  if {$best eq ""} {
    return 0
  }

  lassign $best stack left
  set right [expr {$left + $width}]
  set parts {}
  foreach index $stack roles $shape {
    lassign [lindex $rows $index] row y0 y1 origin site spans
    set kept {}
    foreach span $spans {
      lassign $span sx0 sx1
      if {$sx1 <= $left || $sx0 >= $right} {
        lappend kept $span
        continue
      }
      if {$left - $site > $sx0} {
        lappend kept [list $sx0 [expr {$left - $site}]]
      }
      if {$right + $site < $sx1} {
        lappend kept [list [expr {$right + $site}] $sx1]
      }
    }
    lset rows $index [list $row $y0 $y1 $origin $site $kept]
    lappend parts [list $row $y0 $roles]
  }
  set bottom [lindex $rows [lindex $stack 0] 1]
  set top [lindex $rows [lindex $stack end] 2]
  lappend clusters [list $left $bottom $right $top $parts]
  return 1
}

# distance from a point to the nearest cluster's outline
proc cluster_distance {x y} {
  global clusters
  set nearest {}
  foreach cluster $clusters {
    lassign $cluster x0 y0 x1 y1
    set dx [expr {max(0, max($x0 - $x, $x - $x1))}]
    set dy [expr {max(0, max($y0 - $y, $y - $y1))}]
    set distance [expr {hypot($dx, $dy)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  return $nearest
}

# whether a point lies on a free span of a row
proc on_free_row {x y} {
  global rows
  foreach entry $rows {
    lassign $entry row y0 y1 origin site spans
    if {$y < $y0 || $y >= $y1} {
      continue
    }
    foreach span $spans {
      if {$x >= [lindex $span 0] && $x < [lindex $span 1]} {
        return 1
      }
    }
  }
  return 0
}

# grid points over the free rows, then a cluster wherever a point of the free rows is still out of reach
set core [$block getCoreArea]
set pitch [expr {round($spare_pitch * $dbu)}]
set reach [expr {$spare_reach * $dbu}]
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
  for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
    if {[on_free_row $x $y]} {
      place_cluster $x $y [expr {$pitch / 2}]
    }
  }
}
set grid_clusters [llength $clusters]

set step [expr {round($dbu * 1.0)}]
set limit [expr {$reach - $step}]
foreach entry $rows {
  lassign $entry row y0 y1 origin site spans
  set y [expr {($y0 + $y1) / 2}]
  foreach span $spans {
    lassign $span sx0 sx1
    for {set x $sx0} {$x <= $sx1} {incr x $step} {
      set distance [cluster_distance $x $y]
      if {$distance ne "" && $distance <= $limit} {
        continue
      }
      # ahead of the point in the scan's direction first, so that one cluster covers more of what follows
      set ahead [expr {$limit / 2.0 / sqrt(2.0)}]
      if {![place_cluster [expr {$x + $ahead}] [expr {$y + $ahead}] $ahead] || [cluster_distance $x $y] > $limit} {
        if {![place_cluster $x $y [expr {$limit / sqrt(2.0)}]]} {
          error "spares: no room for a cluster within [expr {$limit / $dbu}] um of ([expr {$x / $dbu}], [expr {$y / $dbu}])"
        }
      }
    }
  }
}

# the cells, their inputs tied low through the cluster's own tie cell, outputs open
set inventory [list "cluster,instance,master,x_um,y_um,orient"]
set cluster_index 0
set narrow 0
foreach cluster [lsort -integer -index 1 [lsort -integer -index 0 $clusters]] {
  set parts [lindex $cluster 4]
  if {[llength $parts] > 1} {
    incr narrow
  }
  set low_net [odb::dbNet_create $block spare_${cluster_index}_low]
  foreach part $parts {
    lassign $part row y roles
    set x [lindex $cluster 0]
    foreach role $roles {
      set master_name [dict get $spare_masters $role]
      set master [$db findMaster $master_name]
      set name spare_${cluster_index}_$role
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient [$row getOrient]
      $inst setLocation $x $y
      $inst setPlacementStatus LOCKED
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $low_net
        }
      }
      if {$role eq "tielo"} {
        [$inst findITerm L] connect $low_net
      }
      # a dont_touch flop stops the clock tree builder
      if {$role ne "flop"} {
        $inst setDoNotTouch 1
      }
      lappend inventory [format "%d,%s,%s,%.3f,%.3f,%s" $cluster_index $name $master_name \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$row getOrient]]
      incr x [$master getWidth]
    }
  }
  $low_net setDoNotTouch 1
  incr cluster_index
}

file mkdir $build_dir/floorplan
set file [open $build_dir/floorplan/spares.csv w]
puts $file [join $inventory \n]
close $file
puts "spares: $cluster_index clusters ($grid_clusters on the grid, $narrow in three rows), [expr {$cluster_index * [dict size $spare_masters]}] cells"
