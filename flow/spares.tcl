set stage_input floorplan
set with_constraints 0
source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/spare_cluster.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]

# free stretches of each row, in database units, keyed by the row's lower edge
set row_height ""
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend free([$box yMin]) [list [$box xMin] [$box xMax]]
  set orient([$box yMin]) [$row getOrient]
  set row_height [$box dy]
  set site_width [[$row getSite] getWidth]
  set row_x0 [$box xMin]
}
if {$row_height eq ""} {
  error "spares: the floorplan has no rows"
}
set row_bottoms [lsort -integer [array names free]]
puts "spares: [llength $row_bottoms] rows"

# regions: the DOUT capture strips hold no cluster, and a cluster lies wholly inside any other
# region or wholly outside it
set capture_boxes {}
set region_boxes {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    set entry [list [$region getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[string match capture_* [$region getName]]} {
      lappend capture_boxes $entry
    } else {
      lappend region_boxes $entry
    }
  }
}
if {![llength $capture_boxes]} {
  error "spares: no DOUT capture region found"
}
if {[lsearch -index 0 $region_boxes south_units] < 0} {
  error "spares: no south region found"
}

# stretches of x where a cluster of the given width may start, from a list of free stretches
proc spare_subtract {stretches low high} {
  set left {}
  foreach stretch $stretches {
    lassign $stretch a b
    if {$high <= $a || $low >= $b} {
      lappend left $stretch
      continue
    }
    if {$low > $a} { lappend left [list $a $low] }
    if {$high < $b} { lappend left [list $high $b] }
  }
  return $left
}
proc spare_intersect {first second} {
  set both {}
  foreach one $first {
    foreach two $second {
      set a [expr {max([lindex $one 0], [lindex $two 0])}]
      set b [expr {min([lindex $one 1], [lindex $two 1])}]
      if {$a < $b} { lappend both [list $a $b] }
    }
  }
  return $both
}

# the nearest place to a point for a cluster of the given rows and width, as {cost x y}, or empty
proc spare_place {target_x target_y rows width} {
  global free row_bottoms row_height site_width row_x0 capture_boxes region_boxes
  set best {}
  set height [expr {$rows * $row_height}]
  foreach bottom $row_bottoms {
    set dy [expr {abs($bottom + $height / 2 - $target_y)}]
    if {[llength $best] && $dy >= [lindex $best 0]} continue
    set stretches $free($bottom)
    for {set row 1} {$row < $rows} {incr row} {
      set above [expr {$bottom + $row * $row_height}]
      if {![info exists free($above)]} {
        set stretches {}
        break
      }
      set stretches [spare_intersect $stretches $free($above)]
    }
    set top [expr {$bottom + $height}]
    foreach entry $capture_boxes {
      lassign $entry name x0 y0 x1 y1
      if {$y0 < $top && $bottom < $y1} {
        set stretches [spare_subtract $stretches $x0 $x1]
      }
    }
    # starts, not stretches, from here on: a start x keeps the whole width inside a stretch
    set starts {}
    foreach stretch $stretches {
      lassign $stretch a b
      if {$b - $a >= $width} { lappend starts [list $a [expr {$b - $width + 1}]] }
    }
    foreach entry $region_boxes {
      lassign $entry name x0 y0 x1 y1
      if {$y0 >= $top || $bottom >= $y1} continue
      if {$y0 <= $bottom && $top <= $y1} {
        set starts [spare_subtract $starts [expr {$x0 - $width + 1}] $x0]
        set starts [spare_subtract $starts [expr {$x1 - $width + 1}] $x1]
      } else {
        set starts [spare_subtract $starts [expr {$x0 - $width + 1}] $x1]
      }
    }
    foreach start $starts {
      lassign $start a b
      set x [expr {max($a, min($b - 1, round($target_x - $width / 2.0)))}]
      set x [expr {$row_x0 + (($x - $row_x0 + $site_width - 1) / $site_width) * $site_width}]
      if {$x >= $b} continue
      set cost [expr {abs($x + $width / 2 - $target_x) + $dy}]
      if {![llength $best] || $cost < [lindex $best 0]} {
        set best [list $cost $x $bottom]
      }
    }
  }
  return $best
}

set south [lindex $region_boxes [lsearch -index 0 $region_boxes south_units]]
proc spare_inside {entry x y} {
  lassign $entry name x0 y0 x1 y1
  expr {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1}
}

set clock_net(clk) [[$block findBTerm clk] getNet]
set clock_net(hclk) [[$block findBTerm hclk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
foreach name {clk hclk} {
  if {$clock_net($name) eq "NULL"} { error "spares: port $name has no net" }
}
if {$scan_enable eq "NULL"} { error "spares: port scan_en has no net" }

# Clusters keep their places of release 1.2, where their reach and mix were measured, so each place
# must still be free in this floorplan: the nearest free place to it must be the place itself.
set clusters {}
set area 0.0
foreach entry [spare_places] {
  lassign $entry index x y gated hclk
  set members [spare_members $gated $hclk]
  set ties [spare_ties [spare_constants $members]]
  lassign [spare_pack $members $ties] width rows
  set cluster_x [expr {round($x * $units)}]
  set cluster_y [expr {round($y * $units)}]
  set center_x [expr {$cluster_x + $width / 2}]
  set center_y [expr {$cluster_y + $spare_rows * $row_height / 2}]
  set place [spare_place $center_x $center_y $spare_rows $width]
  if {[lrange $place 1 2] ne [list $cluster_x $cluster_y]} {
    error "spares: cluster $index no longer fits at its place of release 1.2 ($x, $y um)"
  }
  # the clusters with a flop on hclk are those inside the south region
  if {[spare_inside $south $center_x $center_y] != $hclk} {
    error "spares: cluster $index at ($x, $y um) is [expr {$hclk ? "outside" : "inside"}] the south region"
  }

  set prefix eco_spare_$index
  lappend clusters [list $center_x $center_y $gated $hclk]
  set cells {}
  for {set line 0} {$line < $spare_rows} {incr line} {
    set line_y [expr {$cluster_y + $line * $row_height}]
    set cursor $cluster_x
    foreach item [lindex $rows $line] {
      lassign $item role master cell_width
      set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_$role]
      $inst setOrient $orient($line_y)
      $inst setLocation $cursor $line_y
      $inst setPlacementStatus FIRM
      lappend cells $inst
      set cursor [expr {$cursor + $cell_width}]
      set area [expr {$area + $cell_width * double($row_height) / ($units * $units)}]
    }
    set free($line_y) [spare_subtract $free($line_y) $cluster_x [expr {$cluster_x + $width}]]
  }

  # clocks from the tree, the test enable from scan_en; a gate clocks its cluster's clk flop
  set flop [$block findInst ${prefix}_flop]
  [$flop findITerm SCE] connect $scan_enable
  if {$gated} {
    set gate [$block findInst ${prefix}_gate]
    set gated_net [odb::dbNet_create $block ${prefix}_gclk]
    [$gate findITerm CLK] connect $clock_net(clk)
    [$gate findITerm SCE] connect $scan_enable
    [$gate findITerm GCLK] connect $gated_net
    [$flop findITerm CLK] connect $gated_net
  } else {
    [$flop findITerm CLK] connect $clock_net(clk)
  }
  if {$hclk} {
    set second [$block findInst ${prefix}_flop_hclk]
    [$second findITerm SCE] connect $scan_enable
    [$second findITerm CLK] connect $clock_net(hclk)
  }

  # a cluster inside a region joins its group
  foreach region $region_boxes {
    if {[spare_inside $region $center_x $center_y]} {
      set group [$block findGroup [lindex $region 0]]
      foreach inst $cells { $group addInst $inst }
    }
  }
}

# the slots held for ties are counted with the ties, not here
set slot_master [$db findMaster $spare_slot]
set slot_area [expr {[$slot_master getWidth] * double([$slot_master getHeight]) / ($units * $units)}]
set slots 0
foreach inst [$block getInsts] {
  if {[string match eco_spare_*_slot_* [$inst getName]]} { incr slots }
}
set area [expr {$area - $slots * $slot_area}]
set gates [llength [lsearch -all -index 2 $clusters 1]]
set south_clusters [llength [lsearch -all -index 3 $clusters 1]]
puts [format "spares: %d clusters (%d with a clock gate, %d in the south region with a flop on hclk), %.0f um2 before ties, %d tie slots" \
  [llength $clusters] $gates $south_clusters $area $slots]

write_db $flow_dir/spares.odb
write_def $flow_dir/spares.def
