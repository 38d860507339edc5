# run from the project's root; FLOW_DIR names the build folder, CHECK_STAGE the stage (grt). At cts the
# clocked database is routed once with no rounds against overflow, which shows where the first routes
# crowd; at grt the usage that the global route left in the database is read.
set stage_input [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "grt"}]
set with_constraints [expr {$stage_input eq "cts"}]
source flow/open.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]

if {$stage_input eq "cts"} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_global_routing_layer_adjustment $adjusted_layers $layer_adjustment
  global_route -congestion_iterations 0 -allow_congestion
}
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "congestion: $flow_dir/$stage_input.odb holds no global route"
}
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set core [$block getCoreArea]
lappend grid_x [[$block getDieArea] xMax]
lappend grid_y [[$block getDieArea] yMax]

# channels from the macros' places, in microns
proc macro_box {pattern} {
  global units
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      set box [$inst getBBox]
      return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($units)} }]
    }
  }
  error "congestion: no macro matches $pattern"
}
lassign [macro_box u_hit_mem0.*] - north_y0 north_x0 -
lassign [macro_box u_hit_mem1.*] north_x1 - - -
lassign [macro_box u_hit_mem2.*] - south_y0 south_x0 south_y1
lassign [macro_box u_hit_mem3.*] south_x1 - - -
lassign [macro_box u_road_list0.*] - - list_x0 list_y1
lassign [macro_box u_road_list1.*] list_x1 - - -
set core_x0 [expr {[$core xMin] / double($units)}]
set core_x1 [expr {[$core xMax] / double($units)}]
set core_y0 [expr {[$core yMin] / double($units)}]
set core_y1 [expr {[$core yMax] / double($units)}]
set readout_y0 $south_y0
foreach bterm [$block getBTerms] {
  if {[string match rdo_* [$bterm getName]]} {
    set readout_y0 [expr {min($readout_y0, [[$bterm getBBox] yMin] / double($units))}]
  }
}
if {$readout_y0 >= $south_y0} {
  error "congestion: no readout pin below the south hit strip"
}
set channels [list \
  north_gap [list $north_x0 $north_y0 $north_x1 $core_y1] \
  hit_channel [list $core_x0 $south_y1 $core_x1 $north_y0] \
  south_gap [list $south_x0 $south_y0 $south_x1 $south_y1] \
  readout_channel [list $core_x0 $readout_y0 $core_x1 $south_y0] \
  bank_band [list $core_x0 $list_y1 $core_x1 $readout_y0] \
  south_gap_below [list $list_x0 $core_y0 $list_x1 $list_y1] \
  below_hit_strip [list $core_x0 $list_y1 $core_x1 $south_y0]]
set across {north_gap v hit_channel h south_gap v readout_channel h bank_band h south_gap_below v below_hit_strip h}

# Usage counts what the layer adjustment and the straps take as well as the wires, so an empty gcell
# reads 35 to 60%. Only the adjusted layers count, because TopMetal1 is mostly supply straps.
lassign [lmap name [split $adjusted_layers -] { [$tech findLayer $name] getRoutingLevel }] low_level high_level
set horizontal {}
set vertical {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < $low_level || [$layer getRoutingLevel] > $high_level} continue
  if {[$layer getDirection] eq "HORIZONTAL"} { lappend horizontal $layer } else { lappend vertical $layer }
}
dict for {name box} $channels {
  foreach key {capacity_h usage_h capacity_v usage_v gcells overflow crowded} { set total($name,$key) 0 }
}
set picture [open $flow_dir/congestion_$stage_input.boxes w]
puts $picture [format "frame #000000 0 0 %.2f %.2f" [expr {[lindex $grid_x end] / double($units)}] [expr {[lindex $grid_y end] / double($units)}]]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  puts $picture [format "box #c8c8c8 %.2f %.2f %.2f %.2f" [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}] \
    [expr {[$box xMax] / double($units)}] [expr {[$box yMax] / double($units)}]]
}
set all_overflow 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  for {set i 0} {$i < [llength $grid_x] - 1} {incr i} {
    set x [expr {([lindex $grid_x $i] + [lindex $grid_x $i+1]) / 2}]
    if {$x < [$box xMin] || $x > [$box xMax]} continue
    for {set j 0} {$j < [llength $grid_y] - 1} {incr j} {
      set y [expr {([lindex $grid_y $j] + [lindex $grid_y $j+1]) / 2}]
      if {$y >= [$box yMin] && $y <= [$box yMax]} { set under_macro($i,$j) 1 }
    }
  }
}
for {set i 0} {$i < [llength $grid_x] - 1} {incr i} {
  set x0 [expr {[lindex $grid_x $i] / double($units)}]
  set x1 [expr {[lindex $grid_x $i+1] / double($units)}]
  for {set j 0} {$j < [llength $grid_y] - 1} {incr j} {
    set y0 [expr {[lindex $grid_y $j] / double($units)}]
    set y1 [expr {[lindex $grid_y $j+1] / double($units)}]
    set worst 0.0
    set overflow 0
    foreach direction {h v} layers [list $horizontal $vertical] {
      set capacity($direction) 0.0
      set usage($direction) 0.0
      foreach layer $layers {
        set layer_capacity [$grid getCapacity $layer $i $j]
        set layer_usage [$grid getUsage $layer $i $j]
        set capacity($direction) [expr {$capacity($direction) + $layer_capacity}]
        set usage($direction) [expr {$usage($direction) + $layer_usage}]
        if {$layer_usage > $layer_capacity} { incr overflow [expr {int($layer_usage - $layer_capacity)}] }
        if {$layer_capacity > 0} { set worst [expr {max($worst, $layer_usage / $layer_capacity)}] }
      }
    }
    incr all_overflow $overflow
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    dict for {name box} $channels {
      lassign $box bx0 by0 bx1 by1
      if {$x < $bx0 || $x > $bx1 || $y < $by0 || $y > $by1} continue
      foreach direction {h v} {
        set total($name,capacity_$direction) [expr {$total($name,capacity_$direction) + $capacity($direction)}]
        set total($name,usage_$direction) [expr {$total($name,usage_$direction) + $usage($direction)}]
      }
      incr total($name,gcells)
      set direction [dict get $across $name]
      set cut [expr {$direction eq "h" ? $i : $j}]
      if {![info exists free($name,$cut)]} {
        set free($name,$cut) 0.0
        set room($name,$cut) 0.0
      }
      set free($name,$cut) [expr {$free($name,$cut) + max(0.0, $capacity($direction) - $usage($direction))}]
      set room($name,$cut) [expr {$room($name,$cut) + $capacity($direction)}]
      incr total($name,overflow) $overflow
      if {$worst >= 0.9} { incr total($name,crowded) }
    }
    if {[info exists under_macro($i,$j)] || $x < $core_x0 || $x > $core_x1 || $y < $core_y0 || $y > $core_y1} continue
    if {$worst > 1.0} {
      set shade #8b0000
    } elseif {$worst >= 0.9} {
      set shade #ff2000
    } elseif {$worst >= 0.8} {
      set shade #ffa000
    } elseif {$worst >= 0.7} {
      set shade #ffe070
    } else {
      continue
    }
    puts $picture [format "box %s %.2f %.2f %.2f %.2f" $shade $x0 $y0 $x1 $y1]
  }
}
dict for {name box} $channels {
  if {$name eq "below_hit_strip"} continue
  lassign $box x0 y0 x1 y1
  puts $picture [format "frame #0000c0 %.2f %.2f %.2f %.2f" {*}$box]
  puts $picture [format "text #0000c0 %.2f %.2f %s" [expr {$x0 + 4}] [expr {$y1 - 30}] $name]
}
close $picture

set report [open $flow_dir/congestion_$stage_input.txt w]
puts "congestion at $stage_input: $all_overflow tracks over the capacity of a layer in a gcell"
puts $report "all overflow $all_overflow"
dict for {name box} $channels {
  if {!$total($name,gcells)} {
    error "congestion: the $name channel holds no gcell"
  }
  # the narrowest cut across the channel's run: free tracks of its direction, summed across it
  set narrowest ""
  foreach key [array names free $name,*] {
    set share [expr {$free($key) / $room($key)}]
    if {$narrowest eq "" || $share < [lindex $narrowest 0]} {
      set narrowest [list $share $free($key) [lindex [split $key ,] 1]]
    }
  }
  lassign $narrowest share tracks cut
  set where [expr {[dict get $across $name] eq "h" ? "x" : "y"}]
  set place [expr {[lindex [expr {$where eq "x" ? $grid_x : $grid_y}] $cut] / double($units)}]
  set line [format "%-16s %5d gcells, horizontal %5.1f%%, vertical %5.1f%% used, %4d at 90%% or more on a layer, %3d tracks over, narrowest cut %4.0f free tracks (%4.1f%%) at %s %.0f" \
    $name $total($name,gcells) [expr {100.0 * $total($name,usage_h) / $total($name,capacity_h)}] \
    [expr {100.0 * $total($name,usage_v) / $total($name,capacity_v)}] $total($name,crowded) $total($name,overflow) \
    $tracks [expr {100 * $share}] $where $place]
  puts "congestion: $line"
  puts $report $line
}
close $report
