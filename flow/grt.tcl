set stage_input cts
source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/memory_inputs.tcl
source [file dirname [info script]]/added.tcl
source [file dirname [info script]]/vote_trees.tcl
source [file dirname [info script]]/memory_room.tcl
set block [ord::get_db_block]
record_added grt start

# layers: TopMetal2 is left to the chip
set_routing_layers -signal $signal_layers -clock $clock_layers

# Capacity on the lower layers is cut, because the cells' pins and the rails take more of it
# than the router counts, and detailed routing then runs far longer.
set_global_routing_layer_adjustment $adjusted_layers $layer_adjustment

global_route -congestion_report_file $flow_dir/grt_congestion.rpt -verbose
estimate_parasitics -global_routing
foreach corner $corners {
  puts [format "grt: before repair, setup slack %.3f ns, hold slack %.3f ns at %s" \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner] $corner]
}

# repair on the routed estimate, then route the changed nets again
global_route -start_incremental

# The first flop of a chain can lie across the die from its scan input, and a long net from a
# weak port buffer took 1.26 ns of slew with the metal fill, so the scan inputs get strong
# buffers. They hold still outside the test modes.
set scan_in_buffers 0
# Hold repair can put a delay cell between the port and its buffer.
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} continue
  set net [$bterm getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]} }]
    if {[llength $loads] != 1} break
    set load [lindex $loads 0]
    if {[regexp {^input\d+$} [$load getName]]} {
      replace_cell [$load getName] $scan_in_buffer
      incr scan_in_buffers
      break
    }
    if {![regexp {^sg13g2_(buf|dlygate)} [[$load getMaster] getName]]} break
    set net [[$load findITerm X] getNet]
  }
}
if {$scan_in_buffers != 8} {
  error "grt: $scan_in_buffers port buffers on the scan inputs, where the eight chains need one each"
}
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
record_added grt repair_design
sharpen_memory_inputs
repair_timing -setup -setup_margin $setup_margin
record_added grt setup_repair
# Hold repair may not size cells down to make room for its buffers. In route_16 the rows before the
# SRAM inputs filled, and it took 660 cells down a size, 11 of them on the worst setup path.
repair_timing -hold -hold_margin $hold_margin -skip_size_down
record_added grt hold_repair
detailed_placement
global_route -end_incremental -congestion_report_file $flow_dir/grt_congestion.rpt

# antennas: diodes where the routes break the ratio, with some margin for the detailed route
repair_antennas $antenna_diode -ratio_margin $antenna_margin
record_added grt antenna_repair
global_connect
check_placement
check_vote_trees grt $flow_dir/vote_trees_grt.txt
check_all_placed grt
report_memory_room grt $flow_dir/memory_room_grt.txt
set antennas [check_antennas -report_file $flow_dir/grt_antenna.rpt]
puts "grt: $antennas antenna violations left"

# report
estimate_parasitics -global_routing
foreach corner $corners {
  puts [format "grt: setup slack %.3f ns (total %.3f), hold slack %.3f ns (total %.3f) at %s" \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner] $corner]
}
report_checks -path_delay max -group_path_count 5 -format end > $flow_dir/grt_setup.rpt
report_checks -path_delay min -group_path_count 5 -format end > $flow_dir/grt_hold.rpt
report_checks -path_delay max -fields {slew cap fanout} > $flow_dir/grt_worst.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/grt_electrical.rpt

write_db $flow_dir/grt.odb
write_def $flow_dir/grt.def
