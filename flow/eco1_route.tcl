# ECO 1: route the nets that the rewire changed, on release 1.2's wires, and write the final
# block. No cell is added, moved or resized here, so antenna faults are left to the spare diodes.
set ::clock_tree_built 1
set stage_input rewire
source [file dirname [info script]]/open.tcl
set block [ord::get_db_block]
lassign [split $signal_layers -] bottom_layer top_layer

set channel [open $flow_dir/rewired_nets.txt]
set names [split [string trim [read $channel]] \n]
close $channel
if {![llength $names]} {
  error "eco1 route: no changed net"
}

# Each changed net loses its wires, since the router keeps the wires that it finds. A net left
# with its driver alone, such as the old load leg, is not routed again.
global_route -start_incremental
set rerouted 0
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco1 route: no net $name"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
global_route -end_incremental
puts "eco1 route: $rerouted nets to route again"

detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $flow_dir/eco1_drc.rpt -verbose 1
global_connect

# what the router left
set markers [route_markers $flow_dir/eco1_check.rpt]
set antennas [check_antennas -report_file $flow_dir/eco1_antenna.rpt]
set faults [wiring_faults]
puts "eco1 route: $markers router markers, $antennas antenna violations, $faults wiring faults"
if {$markers || $antennas || $faults} {
  error "eco1 route: the routed block is not clean"
}

write_db $flow_dir/final.odb
write_def $flow_dir/final.def
write_verilog $flow_dir/final.v
write_verilog -include_pwr_gnd $flow_dir/final_power.v

# extracted timing
extract_parasitics -ext_model_file $rcx_rules
write_spef $flow_dir/final.spef
foreach corner $corners {
  read_spef -corner $corner $flow_dir/final.spef
}
foreach corner $corners {
  puts [format "eco1 route: setup slack %.3f ns (total %.3f), hold slack %.3f ns (total %.3f) at %s" \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner] $corner]
}

# the changed paths: through each used spare, at both corners
set through [lmap name {high_zero high_any k_at_least_3 load_bit_0_n} {get_nets eco1_$name}]
set report [open $flow_dir/eco1_paths.txt w]
foreach corner $corners {
  foreach delay {max min} {
    foreach net $through {
      set path [find_timing_paths -through $net -path_delay $delay -corner $corner]
      set line [format "%-5s %-4s %-22s %8.3f  %s" $corner $delay [get_full_name $net] [get_property $path slack] \
        [get_full_name [get_property $path endpoint]]]
      puts "eco1 route: $line"
      puts $report $line
    }
  }
}
close $report
report_checks -path_delay max -through [lindex $through 2] -fields {slew cap fanout} > $flow_dir/eco1_worst.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/final_electrical.rpt
