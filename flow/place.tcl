set stage_input chains
source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/added.tcl
source [file dirname [info script]]/vote_trees.tcl
source [file dirname [info script]]/memory_room.tcl
set block [ord::get_db_block]
record_added place start

# ties beside their loads, buffers at the ports
repair_tie_fanout sg13g2_tiehi/L_HI
repair_tie_fanout sg13g2_tielo/L_LO
record_added place tie_fanout
source [file dirname [info script]]/spare_ties.tcl
record_added place spare_ties
buffer_ports
record_added place buffer_ports

# Nets from the SRAMs' read data are kept as they are, since the capture flop must be the only
# cell on them, and the timing-driven placer and later repairs would otherwise buffer a few.
set dout_nets 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  foreach iterm [$macro getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 1
      incr dout_nets
    }
  }
}
puts "place: $dout_nets macro output nets kept from buffering"

# The vote loop's fan-out nets are kept from the placer's repair; their trees are built below.
protect_vote_nets

# A density screen over the rows before each SRAM's inputs keeps room there for later repairs.
create_memory_screens

# timing-driven placement from the chain-ordering placement
global_placement -incremental -timing_driven -density $place_density -random_seed $seed
record_added place global_placement

# The vote loop's fan-out trees from the places of their loads, then placement once more, which
# makes room for their buffers among the loads and leaves the netlist as it is.
report_vote_columns place $flow_dir/vote_columns_place.txt
place_index_registers
build_vote_trees
record_added place vote_trees
global_placement -incremental -timing_driven -keep_resize_below_overflow 0 -density $place_density -random_seed $seed
record_added place tree_placement
release_index_registers
remove_memory_screens

# Each DOUT capture flop moves along its strip to the x of its pin, since the placer draws it
# toward its loads, and legalization then only shifts it off its neighbours. Buffers that the
# placer put before it go, so that nothing lies between DOUT and the flop.
proc capture_of {net} {
  set buffers {}
  while {1} {
    set loads [lmap load [$net getITerms] { expr {[$load isInputSignal] ? $load : [continue]} }]
    if {[llength $loads] != 1} { return {} }
    set inst [[lindex $loads 0] getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} { return [list $inst $buffers] }
    lappend buffers $inst
    set net [[$inst findITerm X] getNet]
  }
}
set dout_buffers {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  foreach iterm [$macro getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    lassign [capture_of [$iterm getNet]] flop buffers
    if {$flop eq ""} continue
    # the flop's data pin, not its middle, goes to the x of DOUT
    set pin [$iterm getBBox]
    set data [[$flop findITerm D] getBBox]
    set offset [expr {([$data xMin] + [$data xMax]) / 2 - [lindex [$flop getLocation] 0]}]
    $flop setLocation [expr {([$pin xMin] + [$pin xMax]) / 2 - $offset}] [lindex [$flop getLocation] 1]
    lappend dout_buffers {*}[lmap buffer $buffers { $buffer getName }]
  }
}
if {[llength $dout_buffers]} {
  remove_buffers [get_cells $dout_buffers]
}
record_added place dout_buffers

estimate_parasitics -placement

# slew, capacitance and fanout, scan_en and the resets included
repair_design
record_added place repair_design
detailed_placement
check_placement
global_connect
check_vote_trees place $flow_dir/vote_trees_place.txt
check_all_placed place
report_memory_room place $flow_dir/memory_room_place.txt

# report
set db_units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($db_units * $db_units)}]
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / ($db_units * $db_units)}]
  if {![$master isBlock]} { incr cells }
}
puts [format "placed: %d cells, %.0f um2 with macros, %.1f%% of the core" $cells $cell_area [expr {100 * $cell_area / $core_area}]]
estimate_parasitics -placement
foreach corner $corners {
  puts [format "placed: setup slack %.3f ns (total %.3f), hold slack %.3f ns (total %.3f) at %s" \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner] $corner]
}
report_checks -path_delay max -group_path_count 5 -format end > $flow_dir/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -format end > $flow_dir/place_hold.rpt
report_checks -path_delay max -fields {slew cap fanout} > $flow_dir/place_worst.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/place_electrical.rpt

write_db $flow_dir/place.odb
write_def $flow_dir/place.def
write_verilog $flow_dir/place.v
