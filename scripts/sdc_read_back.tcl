# run from the project's root; SDC_FILE names a hand-off SDC, CHECK_CORNER the corner (slow or fast),
# CHECK_SPEF its parasitics and CHECK_OUT the file of figures
source flow/settings.tcl
set corner $::env(CHECK_CORNER)
set sdc_file $::env(SDC_FILE)
set out_file $::env(CHECK_OUT)
file delete $out_file

# standalone: nothing sourced, no path of this machine
set channel [open $sdc_file]
set text [read $channel]
close $channel
if {[regexp -line {^.*\msource\M.*$} $text found]} {
  error "sdc_read_back: $sdc_file sources a file: $found"
}
if {[regexp -line {^.*[\s\{\"\[]/(opt|usr|var|tmp|home|root|work|etc)/.*$} $text found]} {
  error "sdc_read_back: $sdc_file names a path: $found"
}
set references {}
foreach {match clock pin} [regexp -all -inline {\-clock \[get_clocks \{(\w+)\}\][^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
  dict set references $clock $pin
}
if {[lsort [dict keys $references]] ne {clk hclk}} {
  error "sdc_read_back: $sdc_file has reference pins for clocks {[dict keys $references]}, not for clk and hclk"
}

# one corner, the routed netlist
foreach lib $corner_libs($corner) {
  read_liberty $lib
}
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
  read_lef $kit/sg13g2_sram/lef/$master.lef
}
read_verilog $flow_dir/final.v
link_design $top
read_sdc $sdc_file
read_spef $::env(CHECK_SPEF)
with_output_to_variable annotation { report_parasitic_annotation }
# Unread inputs and unused SRAM outputs drive nothing and stay unannotated.
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] || $partial} {
  error "sdc_read_back: the parasitics do not fit the netlist\n$annotation"
}

# checks as sign-off makes them
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

set figures {}
lappend figures setup [worst_slack -max] hold [worst_slack -min]

# outputs
foreach {side check} {max output_setup min output_hold} {
  set worst {}
  foreach path [find_timing_paths -to [all_outputs] -path_delay $side -group_path_count 1] {
    lappend worst [get_property $path slack]
  }
  if {![llength $worst]} {
    error "sdc_read_back: no $side path to an output"
  }
  lappend figures $check [tcl::mathfunc::min {*}$worst]
}

# vote loop: bin index, bins and peak into the data pins of the bins and peak
set loop_registers [get_cells {gen_column*.u_column.bin_count* gen_column*.u_column.peak_count* gen_column*.u_column.peak_bin*}]
set index_registers [get_cells {gen_column*.u_column.vote_bin* gen_column*.u_column.vote_hit* gen_column*.u_column.vote_start*}]
set loop_ends [get_pins -of_objects $loop_registers -filter "lib_pin_name == D"]
foreach {side check} {max vote_setup min vote_hold} {
  set path [find_timing_paths -from [concat $index_registers $loop_registers] -to $loop_ends -path_delay $side]
  if {[llength $path] != 1} {
    error "sdc_read_back: no $side path through the vote loop"
  }
  lappend figures $check [get_property $path slack]
}

# clock arrival at each reference pin, midway between early and late
dict for {clock pin} $references {
  with_output_to_variable arrival [list report_arrival -digits 6 $pin]
  if {![regexp "\\($clock \\^\\) r (\[0-9.\]+):(\[0-9.\]+)" $arrival -> early late]} {
    error "sdc_read_back: no rising arrival of $clock at $pin\n$arrival"
  }
  lappend figures arrival_$clock [expr {($early + $late) / 2}]
}

set channel [open $out_file w]
foreach {name value} $figures {
  puts $channel [format "%s %.6f" $name $value]
}
close $channel
