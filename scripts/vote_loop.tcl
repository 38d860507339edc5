# run from the project's root; FLOW_DIR names the build folder, CHECK_STAGE the stage (place),
# SPEF_SLOW and SPEF_FAST the extracted parasitics where there are any
set stage_input [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "place"}]
set sdc_mode func
source flow/open.tcl

# The loop runs from the bin index register (vote_bin with vote_hit and vote_start) and from the
# bins and the running peak, through the read mux, the increment and the write enables, back into
# the bins and the peak.
set loop_registers [get_cells {gen_column*.u_column.bin_count* gen_column*.u_column.peak_count* gen_column*.u_column.peak_bin*}]
set index_registers [get_cells {gen_column*.u_column.vote_bin* gen_column*.u_column.vote_hit* gen_column*.u_column.vote_start*}]
if {![llength $loop_registers] || ![llength $index_registers]} {
  error "vote_loop: [llength $loop_registers] bin and peak registers, [llength $index_registers] bin index registers"
}
set loop_starts [concat $index_registers $loop_registers]

if {[info exists ::env(SPEF_SLOW)]} {
  foreach corner $corners {
    read_spef -corner $corner $::env(SPEF_[string toupper $corner])
  }
  # parasitics of another layout leave nets in part unannotated
  with_output_to_variable annotation { report_parasitic_annotation }
  if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] || $partial} {
    error "[file tail [info script]]: the parasitics do not fit this layout\n$annotation"
  }
} else {
  estimate_parasitics -placement
}

# data pins only: the scan path into the same registers is not the loop
set loop_ends [get_pins -of_objects $loop_registers -filter "lib_pin_name == D"]

set results {}
foreach corner $corners {
  foreach side {max min} {
    with_output_to_variable text {
      report_checks -from $loop_starts -to $loop_ends -corner $corner -path_delay $side -group_path_count 1 -digits 3
    }
    if {![regexp {Startpoint: (\S+)} $text -> startpoint] || ![regexp {Endpoint: (\S+)} $text -> endpoint]
        || ![regexp {\n\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
      error "vote_loop: no $side path at $corner\n$text"
    }
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    puts [format "vote loop %s slack at %s: %.3f ns (%s to %s)" $check $corner $slack $startpoint $endpoint]
    lappend results $corner $check $slack
  }
}
set suffix [expr {$stage_input eq "place" ? "" : "_$stage_input"}]
report_checks -from $loop_starts -to $loop_ends -corner slow -path_delay max -fields {slew cap fanout} -digits 3 > $flow_dir/vote_loop_path$suffix.rpt

set report [open $flow_dir/vote_loop$suffix.txt w]
foreach {corner check slack} $results {
  puts $report "$corner $check $slack"
}
close $report

# each column at slow: its worst setup, the buffers in series on that path and its bin flops' span
set units [[ord::get_db_block] getDbUnitsPerMicron]
set report [open $flow_dir/vote_loop_columns$suffix.txt w]
puts $report "column\tsetup_slow_ns\tbuffers_in_series\tspan_um\tstartpoint\tendpoint"
set columns 0
while {[llength [get_cells -quiet "gen_column?${columns}?.u_column.bin_count*"]]} { incr columns }
if {$columns < 2} {
  error "vote_loop: $columns columns found"
}
for {set column 0} {$column < $columns} {incr column} {
  set starts [get_cells "gen_column?${column}?.u_column.bin_count* gen_column?${column}?.u_column.peak_count* gen_column?${column}?.u_column.peak_bin* gen_column?${column}?.u_column.vote_bin* gen_column?${column}?.u_column.vote_hit* gen_column?${column}?.u_column.vote_start*"]
  set ends [get_pins -of_objects [get_cells "gen_column?${column}?.u_column.bin_count* gen_column?${column}?.u_column.peak_count* gen_column?${column}?.u_column.peak_bin*"] -filter "lib_pin_name == D"]
  set path [lindex [find_timing_paths -from $starts -to $ends -path_delay max -corner slow -group_path_count 1] 0]
  if {$path eq ""} {
    error "vote_loop: no setup path in column $column"
  }
  set buffers 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output" && [regexp {^sg13g2_(buf|dlygate)} [get_property [get_cells -of_objects $pin] ref_name]]} {
      incr buffers
    }
  }
  set xs {}
  set ys {}
  foreach cell [get_cells "gen_column?${column}?.u_column.bin_count*"] {
    set b [[[ord::get_db_block] findInst [get_full_name $cell]] getBBox]
    lappend xs [$b xMin] [$b xMax]
    lappend ys [$b yMin] [$b yMax]
  }
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($units)}]
  set points [get_property $path points]
  puts $report [format "%d\t%.3f\t%d\t%.1f\t%s\t%s" $column [get_property $path slack] $buffers $span \
    [get_full_name [get_property [lindex $points 0] pin]] [get_full_name [get_property [lindex $points end] pin]]]
  puts [format "vote loop column %d: setup %.3f ns at slow, %d buffers in series, bin flops over %.1f um" $column [get_property $path slack] $buffers $span]
}
close $report
