# SPARE CELLS
# Clusters of unused cells in the base layers, for fixes made in metal alone. A cluster's inputs all sit on its own
# tie cell and its outputs are left open. Logic spares, the tie cell and its net are dont_touch, so that repair
# neither uses nor removes them. The flop stays free, since the tree builder stops on a dont_touch flop, and its
# clock is tied like its other inputs, so it is no sink of the tree.
source [file join [file dirname [info script]] util.tcl]

proc spare_masters {} {
  set masters {}
  foreach {name count} $::env(SPARE_CLUSTER) {
    for { set i 0 } { $i < $count } { incr i } {
      lappend masters $name
    }
  }
  return $masters
}

proc spare_cluster_area {} {
  set db [ord::get_db]
  set area 0.0
  foreach name [concat [spare_masters] $::env(SPARE_TIE_CELL)] {
    set master [$db findMaster $name]
    if { $master eq "NULL" } {
      error "Spares: no cell $name"
    }
    set area [expr { $area + [master_area_um2 $master] }]
  }
  return $area
}

proc is_logic_cell { inst } {
  set master [$inst getMaster]
  return [expr { ![$master isBlock] && ![string match *TAPCELL* [$master getName]] &&
                 ![string match *FILLER* [$master getName]] && ![string match *DECAP* [$master getName]] &&
                 ![string match spare_* [$inst getName]] }]
}

proc standard_cell_area { block } {
  set area 0.0
  foreach inst [$block getInsts] {
    if { [is_logic_cell $inst] } {
      set area [expr { $area + [master_area_um2 [$inst getMaster]] }]
    }
  }
  return $area
}

proc spare_box_um { box } {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr { double([$box xMin]) / $dbu }] [expr { double([$box yMin]) / $dbu }] \
    [expr { double([$box xMax]) / $dbu }] [expr { double([$box yMax]) / $dbu }]]
}

proc inst_center_um { inst } {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]
}

# PLACING A CLUSTER
# The cells go in two rows side by side from the cluster's centre, on the site grid. Legalizing moves them by a
# few sites at most, since the rows around are already full.
proc place_spare_cluster { block index x y } {
  set db [ord::get_db]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set name [format "spare_c%02d" $index]
  lassign [spare_box_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
  set row_height 0.27
  set site 0.054

  set group [expr { [info exists ::env(SPARE_GROUP)] ? [$block findGroup $::env(SPARE_GROUP)] : "NULL" }]
  set tie [odb::dbInst_create $block [$db findMaster $::env(SPARE_TIE_CELL)] "${name}_tie"]
  set tie_net [odb::dbNet_create $block "${name}_tie_lo"]
  foreach iterm [$tie getITerms] {
    if { [$iterm isOutputSignal] } {
      $iterm connect $tie_net
    }
  }
  set cells [list $tie]
  set i 0
  foreach master_name [spare_masters] {
    set spare [odb::dbInst_create $block [$db findMaster $master_name] "${name}_$i"]
    foreach iterm [$spare getITerms] {
      if { [$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK" } {
        $iterm connect $tie_net
      }
    }
    lappend cells $spare
    incr i
  }

  set width 0.0
  foreach cell $cells {
    set width [expr { $width + double([[$cell getMaster] getWidth]) / $dbu }]
  }
  set half [expr { $width / 2.0 }]
  set row_y [expr { $core_y0 + round(($y - $core_y0) / $row_height) * $row_height }]
  set row_y [expr { min(max($row_y, $core_y0), $core_y1 - 2 * $row_height) }]
  set start_x [expr { min(max($x - $half / 2.0, $core_x0), $core_x1 - $half - 1.0) }]
  set start_x [expr { $core_x0 + round(($start_x - $core_x0) / $site) * $site }]
  set cursor $start_x
  set row 0
  foreach cell $cells {
    set cell_width [expr { double([[$cell getMaster] getWidth]) / $dbu }]
    if { $row == 0 && $cursor + $cell_width > $start_x + $half + $site / 2 } {
      set row 1
      set cursor $start_x
    }
    $cell setLocation [expr { round($cursor * $dbu) }] [expr { round(($row_y + $row * $row_height) * $dbu) }]
    $cell setPlacementStatus PLACED
    if { $group ne "NULL" } {
      $group addInst $cell
    }
    if { ![string match $::env(SPARE_FREE_CELLS) [[$cell getMaster] getName]] } {
      $cell setDoNotTouch 1
    }
    set cursor [expr { $cursor + $cell_width }]
  }
  $tie_net setDoNotTouch 1
  return [list $name [llength $cells]]
}

# TILE PATTERN
# A square grid of clusters over the core, each at the centre of its square.
proc spare_grid_sites { block } {
  lassign [spare_box_um [$block getCoreArea]] x0 y0 x1 y1
  set count $::env(SPARE_GRID)
  set sites {}
  for { set row 0 } { $row < $count } { incr row } {
    for { set col 0 } { $col < $count } { incr col } {
      lappend sites [list grid [expr { $x0 + ($col + 0.5) * ($x1 - $x0) / $count }] \
        [expr { $y0 + ($row + 0.5) * ($y1 - $y0) / $count }]]
    }
  }
  return $sites
}

# COLUMN PATTERN
# Each cell belongs to the unit whose registers or macros it reaches in the fewest nets, in a search from all of
# them at once. Wide nets (clock, reset, scan enable) are not followed. Each unit gets clusters in proportion to its
# cells, and its clusters stand at the centres of a k-means split of its cells as placed, each moved onto the
# nearest of the unit's own cells so that it lands on a row that holds logic.
proc spare_unit_of { name } {
  foreach {unit patterns} $::env(SPARE_UNITS) {
    foreach pattern [split $patterns ,] {
      if { [string match $pattern $name] } {
        return $unit
      }
    }
  }
  return ""
}

proc spare_unit_labels { block x_max } {
  set labels [dict create]
  set queue {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isSequential] || ([$master isBlock] && ![string match isect_tile* [$master getName]]) } {
      set unit [spare_unit_of [$inst getName]]
      if { $unit ne "" } {
        dict set labels [$inst getName] $unit
        lappend queue $inst
      }
    }
  }

  set head 0
  while { $head < [llength $queue] } {
    set inst [lindex $queue $head]
    incr head
    set unit [dict get $labels [$inst getName]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getSigType] eq "CLOCK" } {
        continue
      }
      set others [$net getITerms]
      if { [llength $others] > $::env(SPARE_NET_LIMIT) } {
        continue
      }
      foreach other $others {
        set neighbour [$other getInst]
        if { [dict exists $labels [$neighbour getName]] || ![is_logic_cell $neighbour] } {
          continue
        }
        dict set labels [$neighbour getName] $unit
        lappend queue $neighbour
      }
    }
  }

  set points [dict create]
  foreach inst [$block getInsts] {
    if { ![is_logic_cell $inst] } {
      continue
    }
    lassign [inst_center_um $inst] x y
    if { $x > $x_max } {
      continue
    }
    set unit [expr { [dict exists $labels [$inst getName]] ? [dict get $labels [$inst getName]] : "glue" }]
    dict lappend points $unit [list $x $y]
  }
  return $points
}

# The point farthest from its nearest centre: its distance, the point and the index of that centre.
proc farthest_point { points centres } {
  set reach -1.0
  set far_point {}
  set far_centre 0
  foreach point $points {
    lassign $point x y
    set best 0
    set best_distance inf
    set i 0
    foreach centre $centres {
      set distance [expr { hypot($x - [lindex $centre 0], $y - [lindex $centre 1]) }]
      if { $distance < $best_distance } {
        set best $i
        set best_distance $distance
      }
      incr i
    }
    if { $best_distance > $reach } {
      set reach $best_distance
      set far_point $point
      set far_centre $best
    }
  }
  return [list $reach $far_point $far_centre]
}

proc kmeans_sites { points count } {
  set sorted [lsort -real -index 1 [lsort -real -index 0 $points]]
  set centres {}
  for { set i 0 } { $i < $count } { incr i } {
    lappend centres [lindex $sorted [expr { int(($i + 0.5) * [llength $sorted] / $count) }]]
  }
  for { set round 0 } { $round < 12 } { incr round } {
    set sums {}
    for { set i 0 } { $i < $count } { incr i } {
      lappend sums {0.0 0.0 0}
    }
    foreach point $points {
      lassign $point x y
      set best 0
      set best_distance inf
      set i 0
      foreach centre $centres {
        set distance [expr { hypot($x - [lindex $centre 0], $y - [lindex $centre 1]) }]
        if { $distance < $best_distance } {
          set best $i
          set best_distance $distance
        }
        incr i
      }
      lassign [lindex $sums $best] sx sy n
      lset sums $best [list [expr { $sx + $x }] [expr { $sy + $y }] [expr { $n + 1 }]]
    }
    set moved {}
    set i 0
    foreach sum $sums {
      lassign $sum sx sy n
      lappend moved [expr { $n > 0 ? [list [expr { $sx / $n }] [expr { $sy / $n }]] : [lindex $centres $i] }]
      incr i
    }
    set centres $moved
  }

  # MINIMAX
  # A fix reaches for the nearest cluster, so what counts is the farthest cell, which the means leave out. Further
  # rounds move each centre to the middle of its cells' bounding box, which shortens the longest reach of each
  # cluster, and the round with the shortest longest reach is kept.
  set best_centres $centres
  set best_reach inf
  for { set round 0 } { $round < 40 } { incr round } {
    set boxes {}
    for { set i 0 } { $i < $count } { incr i } {
      lappend boxes {inf inf -inf -inf}
    }
    set reach 0.0
    foreach point $points {
      lassign $point x y
      set best 0
      set best_distance inf
      set i 0
      foreach centre $centres {
        set distance [expr { hypot($x - [lindex $centre 0], $y - [lindex $centre 1]) }]
        if { $distance < $best_distance } {
          set best $i
          set best_distance $distance
        }
        incr i
      }
      set reach [expr { max($reach, $best_distance) }]
      lassign [lindex $boxes $best] x0 y0 x1 y1
      lset boxes $best [list [expr { min($x0, $x) }] [expr { min($y0, $y) }] [expr { max($x1, $x) }] \
        [expr { max($y1, $y) }]]
    }
    if { $reach < $best_reach } {
      set best_reach $reach
      set best_centres $centres
    }
    set moved {}
    set i 0
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      lappend moved [expr { $x0 <= $x1 ? [list [expr { 0.5 * ($x0 + $x1) }] [expr { 0.5 * ($y0 + $y1) }]] : \
        [lindex $centres $i] }]
      incr i
    }
    set centres $moved
  }
  set centres $best_centres

  set sites {}
  foreach centre $centres {
    set nearest ""
    set nearest_distance inf
    foreach point $points {
      set distance [expr { hypot([lindex $point 0] - [lindex $centre 0], [lindex $point 1] - [lindex $centre 1]) }]
      if { $distance < $nearest_distance } {
        set nearest $point
        set nearest_distance $distance
      }
    }
    lappend sites $nearest
  }
  return $sites
}

proc spare_unit_sites { block total x_max } {
  set points [spare_unit_labels $block $x_max]
  set units {}
  set cells 0
  foreach {unit patterns} $::env(SPARE_UNITS) {
    if { [dict exists $points $unit] } {
      lappend units $unit
      incr cells [llength [dict get $points $unit]]
    }
  }

  # Largest remainders, with one cluster for every unit however small.
  set shares {}
  set given 0
  foreach unit $units {
    set exact [expr { double($total) * [llength [dict get $points $unit]] / $cells }]
    set whole [expr { max(1, int($exact)) }]
    dict set shares $unit $whole
    incr given $whole
    lappend remainders [list $unit [expr { $exact - int($exact) }]]
  }
  foreach entry [lsort -real -decreasing -index 1 $remainders] {
    if { $given >= $total } {
      break
    }
    dict incr shares [lindex $entry 0]
    incr given
  }

  set sites {}
  foreach unit $units {
    set count [dict get $shares $unit]
    set unit_sites [kmeans_sites [dict get $points $unit] $count]
    puts [format "Spares: %-15s %6d cells, %2d clusters, farthest cell %.1f um from its site" $unit \
      [llength [dict get $points $unit]] $count [lindex [farthest_point [dict get $points $unit] $unit_sites] 0]]
    foreach site $unit_sites {
      lappend sites [list $unit {*}$site]
    }
  }
  if { [dict exists $points glue] } {
    puts [format "Spares: %-15s %6d cells, none of their own" glue [llength [dict get $points glue]]]
  }

  # REACH
  # A fix takes the nearest cluster of any unit. Where the farthest logic cell still stands more than SPARE_REACH_UM
  # from every cluster, the nearest cluster moves towards it until it stands at the reach, as long as the longest
  # reach over the whole column falls.
  if { [info exists ::env(SPARE_REACH_UM)] } {
    set all {}
    dict for {unit unit_points} $points {
      lappend all {*}$unit_points
    }
    set centres [lmap site $sites { lrange $site 1 2 }]
    lassign [farthest_point $all $centres] reach far_point far_centre
    set start $reach
    set moves 0
    for { set round 0 } { $round < 60 && $reach > $::env(SPARE_REACH_UM) } { incr round } {
      lassign [lindex $centres $far_centre] cx cy
      lassign $far_point px py
      set step [expr { ($reach - $::env(SPARE_REACH_UM)) / $reach }]
      set trial [lreplace $centres $far_centre $far_centre \
        [list [expr { $cx + $step * ($px - $cx) }] [expr { $cy + $step * ($py - $cy) }]]]
      set next [farthest_point $all $trial]
      if { [lindex $next 0] >= $reach } {
        break
      }
      set centres $trial
      lassign $next reach far_point far_centre
      incr moves
    }
    set sites [lmap site $sites centre $centres { list [lindex $site 0] {*}$centre }]
    puts [format "Spares: farthest logic cell %.1f um from a cluster, %.1f um before %d moves" $reach $start $moves]
  }
  return $sites
}

# INSERTION
proc insert_spares { block } {
  set cluster_area [spare_cluster_area]
  set logic_area [standard_cell_area $block]
  if { $::env(SPARE_PATTERN) eq "grid" } {
    set sites [spare_grid_sites $block]
  } else {
    set total [expr { round($::env(SPARE_AREA_PCT) / 100.0 * $logic_area / $cluster_area) }]
    set x_max [expr { [info exists ::spare_x_max] ? $::spare_x_max : inf }]
    set sites [spare_unit_sites $block $total $x_max]
  }

  set record [open $::env(RESULTS_DIR)/spare_clusters.txt w]
  puts $record "cluster unit x_um y_um cells"
  set index 0
  set cells 0
  foreach site $sites {
    lassign $site unit x y
    lassign [place_spare_cluster $block $index $x $y] name count
    puts $record [format "%s %s %.3f %.3f %d" $name $unit $x $y $count]
    incr cells $count
    incr index
  }
  close $record
  global_connect
  puts [format "Spares: %d clusters, %d cells, %.1f um2, %.2f%% of %.1f um2 of standard cells" \
    $index $cells [expr { $index * $cluster_area }] [expr { 100.0 * $index * $cluster_area / $logic_area }] $logic_area]
}
