set stage_input eco
set sdc_mode func
source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/added.tcl
source [file dirname [info script]]/vote_trees.tcl
source [file dirname [info script]]/memory_room.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# filler cells: plain ones only, since the decap cells break rule M1.b of the kit
filler_placement $fill_cells
global_connect
check_placement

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
  error "fill: no vote loop registers found"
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
puts "fill: [expr {[llength $kept] - $clock_nets}] vote loop nets and $clock_nets clock nets kept clear"

# The fill keeps fill_keep_space from those nets' wires, where the rules ask only their own
# minimum space to any metal. Temporary wires of a net of their own, over the kept wires and
# widened by the difference, hold the fill off; the fill step passes over obstructions.
set widen [expr {round(($fill_keep_space - $fill_space_to_metal) * $dbu)}]
set guard [odb::dbNet_create $block fill_guard]
set guard_wire [odb::dbSWire_create $guard ROUTED]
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

# metal fill over the whole outline, by the project's own rules
set die [$block getDieArea]
density_fill -rules $fill_rules -area [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
odb::dbNet_destroy $guard

set counts [dict create]
foreach fill [$block getFills] {
  dict incr counts [[$fill getTechLayer] getName]
}
puts "fill: $segments kept wire segments; fill shapes by layer: $counts"
foreach layer [dict keys $counts] {
  if {$layer ni $fill_layers} {
    error "fill: fill on $layer, which is not a fill layer"
  }
}

check_vote_trees fill $flow_dir/vote_trees_fill.txt
check_all_placed fill
report_memory_room fill $flow_dir/memory_room_fill.txt 10

write_db $flow_dir/fill.odb
