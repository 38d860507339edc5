# run from the project's root; FLOW_DIR names the build folder, CHECK_STAGE the stage (final),
# SPEF_SLOW and SPEF_FAST the extracted parasitics where there are any
set stage_input [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "final"}]
set sdc_mode func
source flow/open.tcl
set block [ord::get_db_block]
set max_skew 0.6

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

set failures {}
proc fail {text} {
  global failures
  lappend failures $text
  puts "FAIL $text"
}

# Early and late arrivals differ only by the derates, so their mean is the arrival without them.
proc arrival {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 4 $pin }
  if {![regexp {\^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    error "clock_tree: no rising clock at [get_full_name $pin] at $corner"
  }
  expr {($early + $late) / 2.0}
}

# sinks: clock pins of registers, latches and macros, clock gates left out
proc sinks {clock} {
  set pins [all_registers -clock $clock -clock_pins]
  if {![llength $pins]} {
    error "clock_tree: $clock reaches no register"
  }
  return $pins
}

set report [open $flow_dir/clock_tree_$stage_input.txt w]
foreach corner $corners {
  foreach clock {clk hclk} {
    set low ""
    set high ""
    set total 0.0
    set count 0
    foreach pin [sinks $clock] {
      set time [arrival $pin $corner]
      if {$low eq "" || $time < $low} { set low $time; set first [get_full_name $pin] }
      if {$high eq "" || $time > $high} { set high $time; set last [get_full_name $pin] }
      set total [expr {$total + $time}]
      incr count
    }
    set skew [expr {$high - $low}]
    puts [format "clock %s at %s: %d sinks, insertion delay %.3f to %.3f ns (mean %.3f), skew %.3f ns (%s to %s)" \
      $clock $corner $count $low $high [expr {$total / $count}] $skew $first $last]
    puts $report [format "%s %s sinks %d latency_min %.4f latency_mean %.4f latency_max %.4f skew %.4f" \
      $corner $clock $count $low [expr {$total / $count}] $high $skew]
    if {$clock eq "clk" && $skew > $max_skew} {
      fail [format "skew of clk at %s is %.3f ns, over %.3f ns" $corner $skew $max_skew]
    }
  }
}

# Every pin of the trees, the gates and the registers' clock pins included, stays within 0.24 ns at
# the slow corner, the larger of the two corners' slews. A tree pin's slew at slow runs about 1.6
# times its slew at typical, so the bound holds sign-off's 150 ps at typical on every pin.
set slew_bound 0.24
set worst_slew 0.0
set tree_pins 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} continue
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      fail "no slew at [get_full_name $pin]"
      continue
    }
    incr tree_pins
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_slew_pin [get_full_name $pin]
    }
    if {$slew > $slew_bound} {
      fail [format "clock slew %.3f ns at %s, over %.3f ns" $slew [get_full_name $pin] $slew_bound]
    }
  }
}
if {!$tree_pins} {
  fail "no pin on a clock net"
} else {
  puts [format "clock slew: %d pins on the trees, worst %.3f ns (%s), bound %.3f ns" $tree_pins $worst_slew $worst_slew_pin $slew_bound]
  puts $report [format "slew pins %d worst %.4f" $tree_pins $worst_slew]
}

# clock gating checks: the enable of every gate is timed against its clock at both corners
proc gating_slack {pin corner delay} {
  set name [get_full_name $pin]
  with_output_to_variable text { report_checks -to $pin -path_delay $delay -scene $corner -format end -digits 4 }
  foreach line [split $text \n] {
    set fields [regexp -all -inline {\S+} $line]
    if {[lindex $fields 0] eq $name && [llength $fields] == 6 && [string is double -strict [lindex $fields 4]]} {
      return [lindex $fields 4]
    }
  }
  error "clock_tree: no $delay gating check at $name at $corner"
}
# The spare gates have their enables tied high, so they have no path to time and are counted apart.
set gates {}
set spare_gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  if {[string match eco_spare_* [$inst getName]]} {
    incr spare_gates
  } else {
    lappend gates [get_pins "[$inst getName]/GATE"]
  }
}
if {![llength $gates]} {
  fail "no clock gate found"
}

# every gate of the netlist is in the layout, and the memory self-test has its own
set channel [open $::env(NETLIST)]
set netlist_gates [regexp -all -line {^\s*sg13g2_slgcp_1\s} [read $channel]]
close $channel
if {$netlist_gates != [llength $gates]} {
  fail "[llength $gates] clock gates of the function in the layout, $netlist_gates in the netlist"
}
proc gated_sinks {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match sg13g2_buf_* [$master getName]] || [string match sg13g2_inv_* [$master getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { incr count [gated_sinks [$output getNet]] }
      }
    } elseif {[$master isSequential] || [$master isBlock]} {
      incr count
    }
  }
  return $count
}
set test_gates [lsearch -all -inline -glob [lmap pin $gates { get_full_name $pin }] u_mem_test.*/GATE]
if {![llength $test_gates]} {
  fail "no clock gate of u_mem_test"
}
foreach pin $test_gates {
  set name [regsub {/GATE$} $pin {}]
  set net [[[$block findInst $name] findITerm GCLK] getNet]
  set count [expr {$net eq "NULL" ? 0 : [gated_sinks $net]}]
  puts "clock gating: $name of u_mem_test clocks $count registers"
  if {!$count} {
    fail "the clock gate $name of u_mem_test clocks no register"
  }
}
puts "clock gating: [llength $gates] gates of the function ([llength $test_gates] of u_mem_test), $spare_gates spare gates left out"
puts $report "gates [llength $gates] test_gates [llength $test_gates] spare_gates $spare_gates"
foreach corner $corners {
  foreach delay {max min} {
    set worst ""
    set kind [expr {$delay eq "max" ? "setup" : "hold"}]
    foreach pin $gates {
      set slack [gating_slack $pin $corner $delay]
      if {$worst eq "" || $slack < $worst} { set worst $slack; set worst_pin [get_full_name $pin] }
      if {[get_full_name $pin] in $test_gates} {
        puts [format "clock gating %s at %s of u_mem_test: slack %.3f ns (%s)" $kind $corner $slack [get_full_name $pin]]
        puts $report [format "%s gating_%s test_gate %.4f" $corner $kind $slack]
      }
    }
    puts [format "clock gating %s at %s: %d gates, worst slack %.3f ns (%s)" $kind $corner [llength $gates] $worst $worst_pin]
    puts $report [format "%s gating_%s gates %d worst %.4f" $corner $kind [llength $gates] $worst]
    if {$worst < 0} {
      fail [format "gating %s slack %.3f ns at %s (%s)" $kind $worst $corner $worst_pin]
    }
  }
}

# Each DOUT capture flop is clocked no earlier than its macro's read clock, which keeps the
# skew on the side of the tightest path.
set captures 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  foreach iterm [$macro getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set name [[$iterm getMTerm] getName]
    if {![regexp {^([AB])_DOUT} $name -> port]} continue
    set loads [lmap load [[$iterm getNet] getITerms] { expr {[$load isInputSignal] ? $load : [continue]} }]
    if {![llength $loads]} continue
    if {[llength $loads] != 1 || ![[[[lindex $loads 0] getInst] getMaster] isSequential]} {
      fail "[$macro getName]/$name is not captured by one register"
      continue
    }
    set flop [[lindex $loads 0] getInst]
    set macro_clock [get_pins "[$macro getName]/${port}_CLK"]
    set flop_clock [get_pins "[$flop getName]/CLK"]
    foreach corner $corners {
      set lead [expr {[arrival $macro_clock $corner] - [arrival $flop_clock $corner]}]
      if {$lead > 0} {
        fail [format "%s is clocked %.3f ns before %s/%s_CLK at %s" [$flop getName] $lead [$macro getName] $port $corner]
      }
    }
    incr captures
  }
}
if {!$captures} {
  fail "no DOUT capture register found"
}
puts "clock_tree: $captures DOUT capture registers against their macros"
close $report

if {[llength $failures]} {
  error "clock_tree: [llength $failures] failures"
}
puts "clock_tree: pass"
