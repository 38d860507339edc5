# run from the project's root; FLOW_DIR names the build folder, SPEF_SLOW and SPEF_FAST the extracted
# parasitics of the routed block, GATE_UNITS the units whose clock gates are reported and GATE_COUNT
# how many gates they hold
set stage_input final
set sdc_mode func
source flow/open.tcl

foreach corner $corners {
  set variable SPEF_[string toupper $corner]
  if {![info exists ::env($variable)] || ![file exists $::env($variable)]} {
    error "gate_enables: no parasitics for $corner ($variable)"
  }
  read_spef -corner $corner $::env($variable)
}
with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] || $partial} {
  error "gate_enables: the parasitics do not fit this layout\n$annotation"
}

set failures 0
proc fail {text} {
  global failures
  incr failures
  puts "FAIL $text"
}

# enable pins of the gates in the named units
set units $::env(GATE_UNITS)
set expected $::env(GATE_COUNT)
set enables {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] ne "sg13g2_slgcp_1"} continue
  set name [get_full_name $cell]
  foreach unit $units {
    if {[string match $unit.* $name]} {
      lappend enables [get_pins -of_objects $cell -filter "lib_pin_name == GATE"]
    }
  }
}
if {[llength $enables] != $expected} {
  fail "[llength $enables] clock gates in [join $units {, }], $expected expected"
}

set report [open $flow_dir/gate_enables.txt w]
proc show {text} {
  puts $text
  puts $::report $text
}
show "clock gate enables in [join $units {, }], function mode, slack in ns"
show [format "%-58s %-5s %9s %9s %9s %9s" gate clock "setup slow" "hold slow" "setup fast" "hold fast"]

foreach pin $enables {
  set gate [get_full_name [get_cells -of_objects $pin]]
  set clock ""
  set line [format "%-58s" $gate]
  set slacks {}
  foreach corner $corners {
    foreach delay {max min} {
      set path [find_timing_paths -to $pin -path_delay $delay -corner $corner -group_path_count 1]
      if {![llength $path]} {
        fail "$gate: no $delay path into its enable at $corner"
        lappend slacks "-"
        continue
      }
      set slack [get_property $path slack]
      set clock [get_name [get_property $path endpoint_clock]]
      if {$slack < 0} {
        fail "$gate: $delay path into its enable misses by [format %.3f [expr {-$slack}]] ns at $corner"
      }
      lappend slacks [format %.3f $slack]
      lappend worst($clock,$corner,$delay) $slack
    }
  }
  show [format "%s %-5s %9s %9s %9s %9s" $line $clock {*}$slacks]
}

foreach key [lsort [array names worst]] {
  lassign [split $key ,] clock corner delay
  show [format "worst %-5s %-5s %-4s %9.3f over %d gates" $clock $corner $delay \
    [tcl::mathfunc::min {*}$worst($key)] [llength $worst($key)]]
}
close $report

if {$failures} {
  puts "GATE ENABLES FAIL: $failures"
  exit 1
}
puts "GATE ENABLES PASS"
