# run from the project's root; FLOW_DIR names the build folder, SPEF_SLOW and SPEF_FAST the extracted
# parasitics of the routed block
set stage_input final
set sdc_mode capture
source flow/open.tcl

foreach corner $corners {
  set variable SPEF_[string toupper $corner]
  if {![info exists ::env($variable)] || ![file exists $::env($variable)]} {
    error "scan_enable: no parasitics for $corner ($variable)"
  }
  read_spef -corner $corner $::env($variable)
}
with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] || $partial} {
  error "scan_enable: the parasitics do not fit this layout\n$annotation"
}

set failures 0
proc fail {text} {
  global failures
  incr failures
  puts "FAIL $text"
}

# shift enables of the scan flops and test enables of the clock gates
set scan_masters [dict values $scan_twins]
set targets(flop) {}
set targets(gate) {}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {$master in $scan_masters} {
    lappend targets(flop) [get_pins -of_objects $cell -filter "lib_pin_name == SCE"]
  } elseif {$master eq "sg13g2_slgcp_1"} {
    lappend targets(gate) [get_pins -of_objects $cell -filter "lib_pin_name == SCE"]
  }
}
set source [get_ports scan_en]

set report [open $flow_dir/scan_enable_final.txt w]
proc show {text} {
  puts $text
  puts $::report $text
}
show "scan_en into shift and test enables, capture mode, slack in ns"
show [format "%-6s %-5s %-5s %6s  %9s %-52s %9s %s" corner kind clock ends setup "worst setup end" hold "worst hold end"]

foreach corner $corners {
  foreach kind {flop gate} {
    if {![llength $targets($kind)]} {
      fail "no $kind enable pin in the layout"
      continue
    }
    set counted {}
    foreach delay {max min} {
      set paths [find_timing_paths -from $source -to $targets($kind) -path_delay $delay -corner $corner \
        -group_path_count [expr {2 * [llength $targets($kind)]}] -endpoint_path_count 1]
      foreach path $paths {
        set clock [get_name [get_property $path endpoint_clock]]
        set pin [get_full_name [get_property $path endpoint]]
        set slack [get_property $path slack]
        dict set counted $clock $delay $pin 1
        if {![info exists worst($corner,$kind,$clock,$delay)] || $slack < [lindex $worst($corner,$kind,$clock,$delay) 0]} {
          set worst($corner,$kind,$clock,$delay) [list $slack $pin]
        }
      }
    }

    # every enable pin is reached from scan_en, for setup and for hold
    set reached 0
    dict for {clock sides} $counted {
      foreach delay {max min} {
        if {![dict exists $sides $delay]} {
          fail "$corner: no $delay path from scan_en to a $kind enable on $clock"
        }
      }
      incr reached [dict size [dict get $sides max]]
    }
    if {$reached != [llength $targets($kind)]} {
      fail "$corner: scan_en reaches $reached of [llength $targets($kind)] $kind enables"
    }

    foreach clock [lsort [dict keys $counted]] {
      lassign $worst($corner,$kind,$clock,max) setup setup_pin
      lassign $worst($corner,$kind,$clock,min) hold hold_pin
      show [format "%-6s %-5s %-5s %6d  %9.3f %-52s %9.3f %s" $corner $kind $clock \
        [dict size [dict get $counted $clock max]] $setup $setup_pin $hold $hold_pin]
      if {$setup < 0 || $hold < 0} {
        fail "$corner: scan_en into a $kind enable on $clock misses (setup $setup, hold $hold)"
      }
    }
  }
}
close $report

if {$failures} {
  puts "SCAN ENABLE FAIL: $failures"
  exit 1
}
puts "SCAN ENABLE PASS"
