# run from the project's root; FLOW_DIR names the build folder, CHECK_STAGE the stage (place),
# SPEF_SLOW and SPEF_FAST the extracted parasitics where there are any
set stage_input [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "place"}]
source flow/open.tcl

set bin_pattern *column*.bin*
set index_pattern *column*.bin_index*
set peak_pattern *column*.peak*

# The bin index register feeds the loop from outside it, so it starts no loop path;
# the peak's bin field is no bin of the bank either.
set bins {}
foreach cell [get_cells $bin_pattern] {
  set name [get_full_name $cell]
  if {![string match $index_pattern $name] && ![string match $peak_pattern $name]} { lappend bins $cell }
}
set peaks [get_cells $peak_pattern]
if {![llength $bins] || ![llength $peaks]} {
  error "vote_loop: [llength $bins] bin and [llength $peaks] peak registers match $bin_pattern and $peak_pattern"
}

if {[info exists ::env(SPEF_SLOW)]} {
  foreach corner $corners {
    read_spef -corner $corner $::env(SPEF_[string toupper $corner])
  }
} else {
  estimate_parasitics -placement
}

# data pins only: the scan path into the same registers is not the loop
set loop_ends [get_pins -of_objects [concat $bins $peaks] -filter "lib_pin_name == D"]

set results {}
foreach corner $corners {
  foreach side {max min} {
    with_output_to_variable text {
      report_checks -from $bins -to $loop_ends -corner $corner -path_delay $side -format end -group_path_count 1 -digits 3
    }
    if {![regexp {\n(\S+)\s+(?:\([^)]*\)\s+)?(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)} $text -> endpoint required actual slack]} {
      error "vote_loop: no $side path at $corner\n$text"
    }
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    puts [format "vote loop %s slack at %s: %.3f ns (to %s)" $check $corner $slack $endpoint]
    lappend results $corner $check $slack
  }
}
set report [open $flow_dir/vote_loop.txt w]
foreach {corner check slack} $results {
  puts $report "$corner $check $slack"
}
close $report
