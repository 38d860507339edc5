# ECO_DIR holds the spliced layout and its list of new wire pieces, and takes the refilled database.
source [file dirname [info script]]/settings.tcl
set_thread_count $threads
set eco_dir $::env(ECO_DIR)

# libraries and the spliced layout
foreach lib $corner_libs(slow) {
  read_liberty $lib
}
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
  read_lef $kit/sg13g2_sram/lef/$master.lef
}
read_def $eco_dir/splice.def
set block [ord::get_db_block]

# The abstract lists the pins in the database's order. A block read from DEF holds the supply pins
# first, where the release's database made them last, so they are made again after the signal pins
# with the same shapes, and the abstract stays the release's.
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "refill: no supply pin $name"
  }
  set net [$bterm getNet]
  set sig_type [$bterm getSigType]
  set io_type [$bterm getIoType]
  set special [$bterm isSpecial]
  set pins {}
  foreach bpin [$bterm getBPins] {
    set boxes {}
    foreach box [$bpin getBoxes] {
      lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lappend pins [list [$bpin getPlacementStatus] $boxes]
  }
  odb::dbBTerm_destroy $bterm
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setSigType $sig_type
  $bterm setIoType $io_type
  if {$special} {
    $bterm setSpecial
  }
  foreach pin $pins {
    lassign $pin status boxes
    set bpin [odb::dbBPin_create $bterm]
    foreach box $boxes {
      odb::dbBox_create $bpin {*}$box
    }
    $bpin setPlacementStatus $status
  }
}
set tech [$block getTech]
set dbu [$block getDefUnits]

# new wire pieces, one a line: layer and rectangle in microns
set wires {}
set channel [open $eco_dir/new_wires.txt]
set number 0
while {[gets $channel line] >= 0} {
  incr number
  if {[string trim $line] eq ""} continue
  if {[llength $line] != 5 || [$tech findLayer [lindex $line 0]] eq "NULL"} {
    error "refill: line $number of new_wires.txt is not a layer and a rectangle: $line"
  }
  set box {}
  foreach value [lrange $line 1 end] {
    if {![string is double -strict $value]} {
      error "refill: line $number of new_wires.txt is not a layer and a rectangle: $line"
    }
    lappend box [expr {round($value * $dbu)}]
  }
  lassign $box x0 y0 x1 y1
  if {$x1 < $x0 || $y1 < $y0} {
    error "refill: line $number of new_wires.txt has its corners swapped: $line"
  }
  lappend wires $box
}
close $channel
if {![llength $wires]} {
  error "refill: new_wires.txt lists no wire"
}

# The box around each piece reaches 10 um past it. That leaves room on either side for a full
# 5 um fill square after the 0.42 um space to the wire and the 0.84 um space to the fill kept
# outside, while the boxes stay small against the 800 um density windows.
set margin [expr {round(10.0 * $dbu)}]
set die [$block getDieArea]
set boxes {}
foreach wire $wires {
  lassign $wire x0 y0 x1 y1
  lappend boxes [list [expr {max($x0 - $margin, [$die xMin])}] [expr {max($y0 - $margin, [$die yMin])}] \
    [expr {min($x1 + $margin, [$die xMax])}] [expr {min($y1 + $margin, [$die yMax])}]]
}

# boxes by 50 um bins
set bin [expr {round(50.0 * $dbu)}]
set binned [dict create]
set index 0
foreach box $boxes {
  lassign $box x0 y0 x1 y1
  for {set i [expr {$x0 / $bin}]} {$i <= $x1 / $bin} {incr i} {
    for {set j [expr {$y0 / $bin}]} {$j <= $y1 / $bin} {incr j} {
      dict lappend binned $i,$j $index
    }
  }
  incr index
}

proc meets {rect box} {
  lassign $rect x0 y0 x1 y1
  lassign $box u0 v0 u1 v1
  expr {$x0 < $u1 && $x1 > $u0 && $y0 < $v1 && $y1 > $v0}
}

proc in_a_box {rect} {
  global bin binned boxes
  lassign $rect x0 y0 x1 y1
  for {set i [expr {$x0 / $bin}]} {$i <= $x1 / $bin} {incr i} {
    for {set j [expr {$y0 / $bin}]} {$j <= $y1 / $bin} {incr j} {
      if {![dict exists $binned $i,$j]} continue
      foreach index [dict get $binned $i,$j] {
        if {[meets $rect [lindex $boxes $index]]} {
          return 1
        }
      }
    }
  }
  return 0
}

# Boxes that overlap or touch join one fill area, their bounding box, so that no two areas meet.
set areas $boxes
set merged 1
while {$merged} {
  set merged 0
  set result {}
  foreach area $areas {
    lassign $area x0 y0 x1 y1
    set rest {}
    foreach other $result {
      lassign $other u0 v0 u1 v1
      if {$u0 <= $x1 && $x0 <= $u1 && $v0 <= $y1 && $y0 <= $v1} {
        set x0 [expr {min($x0, $u0)}]
        set y0 [expr {min($y0, $v0)}]
        set x1 [expr {max($x1, $u1)}]
        set y1 [expr {max($y1, $v1)}]
        set merged 1
      } else {
        lappend rest $other
      }
    }
    set result [concat $rest [list [list $x0 $y0 $x1 $y1]]]
  }
  set areas $result
}
set areas [lsort -integer -index 1 [lsort -integer -index 0 $areas]]
puts "refill: [llength $wires] wire pieces, [llength $boxes] boxes in [llength $areas] fill areas"

proc fill_rect {fill} {
  set rect [$fill getRect]
  list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
}

# A fill area holds the kept fill between the boxes too, and the fill command keeps no space to
# fill. Every kept fill shape near an area is copied to a guard net, widened by the difference
# between its layer's space to fill and to other metal (fill_rules_eco.json), and the guard is
# removed after the fill.
set refilled_layers {Metal1 Metal2 Metal3}
set space_to_fill {Metal1 0.42 Metal2 0.84 Metal3 0.84}
set reach [expr {round(1.0 * $dbu)}]
set guard [odb::dbNet_create $block fill_guard]
set guard_wire [odb::dbSWire_create $guard ROUTED]

# fill of those layers that meets a box is removed whole
set upper_before {}
set kept_fill [dict create]
set removed [dict create]
set before [dict create]
set guarded 0
foreach fill [$block getFills] {
  set layer [[$fill getTechLayer] getName]
  set rect [fill_rect $fill]
  if {$layer ni $refilled_layers} {
    lappend upper_before [concat $layer $rect]
    continue
  }
  dict incr before $layer
  if {[in_a_box $rect]} {
    dict incr removed $layer
    odb::dbFill_destroy $fill
    continue
  }
  dict set kept_fill [concat $layer $rect] 1
  lassign $rect x0 y0 x1 y1
  foreach area $areas {
    if {[meets [list [expr {$x0 - $reach}] [expr {$y0 - $reach}] [expr {$x1 + $reach}] [expr {$y1 + $reach}]] $area]} {
      set widen [expr {round(([dict get $space_to_fill $layer] - $fill_space_to_metal) * $dbu)}]
      odb::dbSBox_create $guard_wire [$fill getTechLayer] [expr {$x0 - $widen}] [expr {$y0 - $widen}] \
        [expr {$x1 + $widen}] [expr {$y1 + $widen}] NONE
      incr guarded
      break
    }
  }
}

# nets kept clear: the clock trees and the vote loop
set kept {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
    lappend kept $net
  }
}
set clock_nets [llength $kept]
set loop_registers [get_cells {gen_column*.u_column.bin_count* gen_column*.u_column.peak_count* gen_column*.u_column.peak_bin*}]
set index_registers [get_cells {gen_column*.u_column.vote_bin* gen_column*.u_column.vote_hit* gen_column*.u_column.vote_start*}]
if {![llength $loop_registers] || ![llength $index_registers]} {
  error "refill: no vote loop registers found"
}
set loop_outputs [get_pins -of_objects [concat $index_registers $loop_registers] -filter "direction == output"]
set loop_inputs [get_pins -of_objects $loop_registers -filter "lib_pin_name == D"]
set downstream [get_fanout -from $loop_outputs -flat -only_cells -trace_arcs timing]
set upstream [get_fanin -to $loop_inputs -flat -only_cells -trace_arcs timing]
set loop_cells [dict create]
foreach cell $upstream {
  dict set loop_cells [get_full_name $cell] 1
}
set loop_nets [dict create]
foreach pin $loop_outputs {
  dict set loop_nets [get_full_name [get_nets -of_objects $pin]] 1
}
foreach cell $downstream {
  if {![dict exists $loop_cells [get_full_name $cell]]} continue
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      dict set loop_nets [get_full_name $net] 1
    }
  }
}
foreach name [dict keys $loop_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL" && [$net getSigType] ne "CLOCK"} {
    lappend kept $net
  }
}
puts "refill: [expr {[llength $kept] - $clock_nets}] vote loop nets and $clock_nets clock nets kept clear"

# the fill stage's guard around those nets, on the same guard net
set widen [expr {round(($fill_keep_space - $fill_space_to_metal) * $dbu)}]
set shape [odb::dbShape]
set segments 0
foreach net $kept {
  set walk [odb::dbWireShapeItr]
  $walk begin [$net getWire]
  while {[$walk next $shape]} {
    if {[$shape isVia]} continue
    odb::dbSBox_create $guard_wire [$shape getTechLayer] \
      [expr {[$shape xMin] - $widen}] [expr {[$shape yMin] - $widen}] \
      [expr {[$shape xMax] + $widen}] [expr {[$shape yMax] + $widen}] NONE
    incr segments
  }
}

# Each area is filled inside a rim of the largest space to fill, in case the fill command reads
# no guard beyond the area's edge. The rim also keeps the outline's space.
set rim [expr {round(0.84 * $dbu)}]
set outline_space [expr {round(1.0 * $dbu)}]
set filled_areas {}
foreach area $areas {
  lassign $area x0 y0 x1 y1
  set filled [list [expr {max($x0 + $rim, [$die xMin] + $outline_space)}] [expr {max($y0 + $rim, [$die yMin] + $outline_space)}] \
    [expr {min($x1 - $rim, [$die xMax] - $outline_space)}] [expr {min($y1 - $rim, [$die yMax] - $outline_space)}]]
  lappend filled_areas $filled
  density_fill -rules flow/fill_rules_eco.json -area [lmap value $filled {expr {$value / double($dbu)}}]
}
odb::dbNet_destroy $guard

# New fill that meets no box lies in a gap between kept fill, where the layout did not change, and
# is removed. What stays must lie inside its area, and all other fill must be as before.
proc inside {rect area} {
  lassign $rect x0 y0 x1 y1
  lassign $area u0 v0 u1 v1
  expr {$x0 >= $u0 && $y0 >= $v0 && $x1 <= $u1 && $y1 <= $v1}
}
set upper_after {}
set added [dict create]
set dropped [dict create]
set after [dict create]
set kept_found 0
foreach fill [$block getFills] {
  set layer [[$fill getTechLayer] getName]
  set rect [fill_rect $fill]
  if {$layer ni $refilled_layers} {
    lappend upper_after [concat $layer $rect]
    continue
  }
  if {[dict exists $kept_fill [concat $layer $rect]]} {
    incr kept_found
    dict incr after $layer
    continue
  }
  if {![in_a_box $rect]} {
    dict incr dropped $layer
    odb::dbFill_destroy $fill
    continue
  }
  set placed 0
  foreach filled $filled_areas {
    if {[inside $rect $filled]} {
      set placed 1
      break
    }
  }
  if {!$placed} {
    error "refill: new fill $layer $rect lies outside every fill area"
  }
  dict incr added $layer
  dict incr after $layer
}
if {$kept_found != [dict size $kept_fill]} {
  error "refill: $kept_found fill shapes outside the boxes found after the fill, of [dict size $kept_fill] kept"
}
if {[lsort $upper_before] ne [lsort $upper_after]} {
  error "refill: fill on Metal4 and above changed ([llength $upper_before] shapes before, [llength $upper_after] after)"
}

# report
proc count {counts layer} {
  expr {[dict exists $counts $layer] ? [dict get $counts $layer] : 0}
}
proc microns {rect} {
  global dbu
  lmap value $rect {format %.3f [expr {$value / double($dbu)}]}
}
set channel [open $eco_dir/refill.txt w]
puts $channel "wire pieces [llength $wires], boxes [llength $boxes] of 10.0 um margin, fill areas [llength $areas]"
foreach area $areas filled $filled_areas {
  puts $channel "area [microns $area] filled [microns $filled]"
}
foreach layer $refilled_layers {
  puts $channel "$layer fill before [count $before $layer] removed [count $removed $layer] added [count $added $layer] after [count $after $layer], [count $dropped $layer] new shapes between the boxes dropped"
}
puts $channel "kept fill guarded near the areas: $guarded shapes"
puts $channel "fill on other layers unchanged: [llength $upper_after] shapes"
close $channel
puts "refill: removed $removed, added $added, dropped $dropped, guard of $guarded fill shapes and $segments kept wire segments"

write_db $eco_dir/fill.odb
