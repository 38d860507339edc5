set stage_input grt
source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/added.tcl
source [file dirname [info script]]/vote_trees.tcl
source [file dirname [info script]]/memory_room.tcl
set block [ord::get_db_block]
record_added route start

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $flow_dir/route_drc.rpt -verbose 1

# A net that the router took up to TopMetal1 can still break the antenna ratio. Diodes and a
# new route of the changed nets mend it, in a few rounds at most.
for {set round 0} {$round < $antenna_rounds} {incr round} {
  if {![check_antennas]} break
  repair_antennas $antenna_diode -ratio_margin $antenna_margin
  global_connect
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $flow_dir/route_drc.rpt -verbose 1
}

record_added route antenna_repair
check_vote_trees route $flow_dir/vote_trees_route.txt
check_all_placed route
report_memory_room route $flow_dir/memory_room_route.txt

# what the router left
set markers [route_markers $flow_dir/route_check.rpt]
set antennas [check_antennas -report_file $flow_dir/route_antenna.rpt]
set faults [wiring_faults]
puts "route: $markers router markers, $antennas antenna violations, $faults wiring faults"

write_db $flow_dir/route.odb
write_def $flow_dir/route.def
