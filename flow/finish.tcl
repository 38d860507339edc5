set stage_input fill
source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/added.tcl
source [file dirname [info script]]/vote_trees.tcl
source [file dirname [info script]]/memory_room.tcl
set block [ord::get_db_block]

check_placement
set faults [wiring_faults]
if {$faults} {
  error "finish: $faults wiring faults"
}
check_vote_trees final $flow_dir/vote_trees_final.txt
check_all_placed final
report_memory_room final $flow_dir/memory_room_final.txt 10

# The database and DEF are written before extraction, which drops the router's patches.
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
  puts [format "final: setup slack %.3f ns (total %.3f), hold slack %.3f ns (total %.3f) at %s" \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner] $corner]
}
report_checks -path_delay max -group_path_count 5 -format end > $flow_dir/final_setup.rpt
report_checks -path_delay min -group_path_count 5 -format end > $flow_dir/final_hold.rpt
report_checks -path_delay max -fields {slew cap fanout} > $flow_dir/final_worst.rpt
report_checks -path_delay min -fields {slew cap fanout} > $flow_dir/final_worst_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/final_electrical.rpt
