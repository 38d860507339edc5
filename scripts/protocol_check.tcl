# run from the project's root; CHECK_MODE names the test mode, SDC_FILE its hand-off SDC, CHECK_CORNER
# the corner, CHECK_SPEF its parasitics and CHECK_OUT the file of figures that protocol_check.py judges
source flow/settings.tcl
set_thread_count $threads

foreach name {CHECK_MODE SDC_FILE CHECK_CORNER CHECK_SPEF CHECK_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "protocol_check: $name is not set"
  }
}
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set out_file $::env(CHECK_OUT)
if {$mode ni {shift capture} || $corner ni $corners} {
  error "protocol_check: unknown mode $mode or corner $corner"
}
file delete $out_file

# routed block at one corner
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
read_sdc $::env(SDC_FILE)
read_spef $::env(CHECK_SPEF)
with_output_to_variable annotation { report_parasitic_annotation }
# Unread inputs and unused SRAM outputs drive nothing and stay unannotated.
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] || $partial} {
  error "protocol_check: the parasitics do not fit the layout\n$annotation"
}

set figures [list [list session $mode $corner]]

# clocks
foreach clock [all_clocks] {
  set sources [get_property $clock sources]
  if {[llength $sources] != 1 || [get_ports -quiet [get_full_name $sources]] eq ""} {
    error "protocol_check: clock [get_name $clock] does not come from one port"
  }
  set waveform [lmap time [$clock waveform] { format %.6f [sta::time_sta_ui $time] }]
  lappend figures [list clock [get_name $clock] [get_full_name $sources] [get_property $clock period] {*}$waveform]
  set clock_ports([get_full_name $sources]) [get_name $clock]
  set clock_edges([get_name $clock],rise) [lindex $waveform 0]
  set clock_edges([get_name $clock],fall) [lindex $waveform 1]
}

# mean of the early and late arrival of a clock edge at a pin, less the edge's time in the waveform
proc clock_latency {pin clock edge transition} {
  global clock_edges
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  set source "($clock [expr {$edge eq "rise" ? "^" : "v"}])"
  set head [expr {$transition eq "rise" ? "r" : "f"}]
  set found {}
  foreach line [split $text \n] {
    if {[string first $source $line] >= 0 && [regexp "\\m$head (-?\[0-9.\]+):(-?\[0-9.\]+)" $line -> early late]} {
      set offset $clock_edges($clock,$edge)
      set found [list [format %.6f [expr {$early - $offset}]] [format %.6f [expr {$late - $offset}]]]
    }
  }
  if {![llength $found]} {
    error "protocol_check: no $transition arrival of the $edge of $clock at [get_full_name $pin]\n$text"
  }
  return $found
}

# A delay without a reference pin counts from the mean clock arrival, as sign-off's constraints do.
proc mean_arrival {clock} {
  global mean_arrivals
  if {![info exists mean_arrivals($clock)]} {
    set ::clock_tree_built 1
    source /opt/signoff/sdc.tcl
    set mean_arrivals($clock) [format %.6f [mean_clock_arrival $clock]]
  }
  return $mean_arrivals($clock)
}

# Each port's delays are read from its timed paths, with the register pin that they count from.
# The pin line just before the external delay is that reference pin, or a clock line when there is none.
set pin_line {^\s*(?:-?[0-9.]+\s+)?-?[0-9.]+\s+[v^]\s+(\S+)\s+\((\S+)\)$}
proc port_delays {direction port side} {
  global pin_line
  set name [get_full_name $port]
  if {$direction eq "input"} {
    set command [list report_checks -from $port -path_delay $side -format full_clock_expanded -digits 6 -no_line_splits]
    set start {^Startpoint: \S+ \(input port clocked by (\S+)\)}
  } else {
    set command [list report_checks -to $port -path_delay $side -format full -digits 6 -no_line_splits]
    set start {^Endpoint: \S+ \(output port clocked by (\S+)\)}
  }
  with_output_to_variable text $command
  set found {}
  set clock ""
  set previous ""
  foreach line [split $text \n] {
    if {[regexp $start $line -> clock]} {
      continue
    }
    if {[regexp "^\\s*(-?\[0-9.\]+)\\s+-?\[0-9.\]+\\s+\[v^\]?\\s*$direction external delay\$" $line -> delay]} {
      if {$clock eq ""} {
        error "protocol_check: an external delay of $name without its clock\n$text"
      }
      set reference -
      if {[regexp $pin_line $previous -> pin cell] && $cell ni {in out}} {
        set reference $pin
      }
      set figure [list $direction $name $side $clock $delay $reference]
      if {$figure ni $found} {
        lappend found $figure
      }
      set clock ""
    }
    set previous $line
  }
  if {![llength $found] && ![regexp {No paths found} $text]} {
    error "protocol_check: unread report of $name\n$text"
  }
  return $found
}

# ports without a timed path: constants by case analysis, unread inputs and tied outputs
proc untimed_port {direction port} {
  set name [get_full_name $port]
  set value [sta::pin_case_logic_value [sta::get_port_pin $port]]
  if {$value in {0 1}} {
    return [list constant $name $value]
  }
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    } elseif {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  if {$direction eq "input" && !$loads} {
    return [list unread $name]
  }
  if {$direction eq "output" && [llength $drivers] == 1} {
    set master [[lindex $drivers 0] getMaster]
    set inputs 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
        incr inputs
      }
    }
    if {!$inputs} {
      return [list tied $name [$master getName]]
    }
  }
  error "protocol_check: $direction $name has no timed path, though it is neither constant, unread nor tied"
}

# port delays and the arrival at each reference pin
set references {}
foreach {direction ports} [list input [all_inputs] output [all_outputs]] {
  foreach port $ports {
    set name [get_full_name $port]
    if {[info exists clock_ports($name)]} {
      continue
    }
    set delays [concat [port_delays $direction $port max] [port_delays $direction $port min]]
    if {![llength $delays]} {
      lappend figures [untimed_port $direction $port]
      continue
    }
    foreach delay $delays {
      lassign $delay - - side clock value reference
      if {$reference eq "-"} {
        set latency [list [mean_arrival $clock] [mean_arrival $clock]]
      } elseif {[dict exists $references $reference,$clock]} {
        set latency [dict get $references $reference,$clock]
      } else {
        set latency [clock_latency [get_pins $reference] $clock rise rise]
        dict set references $reference,$clock $latency
      }
      lappend figures [concat $delay $latency]
    }
  }
}

# lockup latches: the edge that opens each one and the capturing edge of the flop that it feeds
proc opening_transition {pin} {
  set transition ""
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] eq "Latch En to Q"} {
      set transition [[lindex [$edge timing_arcs] 0] from_edge_name]
    }
  }
  $edges finish
  return [string map {^ rise v fall} $transition]
}

set lockups [get_cells -quiet -filter "ref_name == $lockup_master" *]
if {![llength $lockups]} {
  error "protocol_check: the layout has no lockup latch"
}
foreach latch $lockups {
  set enable {}
  foreach pin [get_pins -of_objects $latch -filter "direction == input"] {
    if {[sta::is_clock $pin]} {
      lappend enable $pin
    }
  }
  if {[llength $enable] != 1} {
    error "protocol_check: [get_full_name $latch] has [llength $enable] clock pins"
  }
  set opening [opening_transition $enable]
  if {$opening eq ""} {
    error "protocol_check: [get_full_name $latch] has no enable-to-output arc"
  }
  with_output_to_variable text [list report_arrival -digits 6 $enable]
  set sources [lsort -unique [lmap {match clock mark} [regexp -all -inline {\((\S+) ([v^])\)} $text] {
    list $clock [string map {^ rise v fall} $mark]
  }]]
  set opened {}
  foreach source $sources {
    lassign $source clock edge
    if {![catch {clock_latency $enable $clock $edge $opening} latency]} {
      lappend opened [list $clock $edge {*}$latency]
    }
  }
  if {[llength $opened] != 1} {
    error "protocol_check: [get_full_name $latch] opens on [llength $opened] clock edges\n$text"
  }
  set output [get_pins -of_objects $latch -filter "direction == output"]
  set ends [find_timing_paths -through $output -path_delay min -group_path_count 100 -endpoint_path_count 1]
  if {![llength $ends]} {
    error "protocol_check: no timed path leaves [get_full_name $latch]"
  }
  foreach end $ends {
    set capture_pin [get_property $end endpoint_clock_pin]
    set capture_clock [get_name [get_property $end endpoint_clock]]
    lappend figures [list lockup [get_full_name $latch] {*}[lindex $opened 0] [get_full_name $capture_pin] $capture_clock \
      {*}[clock_latency $capture_pin $capture_clock rise rise]]
  }
}

# Pulse width: each clock in turn is given a high, then a low phase of 1 ns, the other clock keeping its
# own waveform. The slack of any other width is this slack plus the width less 1 ns, since the required
# width follows the slew alone. The clocks are defined anew here, so this comes after all other figures.
foreach clock [all_clocks] {
  set name [get_name $clock]
  set source [get_property $clock sources]
  set period [get_property $clock period]
  set rise $clock_edges($name,rise)
  set fall $clock_edges($name,fall)
  foreach {phase waveform} [list high [list $rise [expr {$rise + 1.0}]] low [list $rise [expr {$rise + $period - 1.0}]] \
                              restore [list $rise $fall]] {
    create_clock -name $name -period $period -waveform $waveform $source
    set_propagated_clock [get_clocks $name]
    if {$phase eq "restore"} {
      continue
    }
    with_output_to_variable text { report_check_types -min_pulse_width -verbose -digits 6 }
    if {![regexp {Pin: (\S+)} $text -> pin]
        || ![regexp {clock (\S+) \((?:rise|fall) edge\)} $text -> worst_clock]
        || ![regexp "(\[0-9.\]+)\\s+required pulse width \\($phase\\)" $text -> required]
        || ![regexp {(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)} $text -> slack]} {
      error "protocol_check: unread pulse width report of $name ($phase)\n$text"
    }
    if {$worst_clock ne $name} {
      error "protocol_check: the narrowest $phase phase of $name is not the worst pulse width\n$text"
    }
    lappend figures [list pulse $name $phase 1.0 $required $slack $pin]
  }
}

set channel [open $out_file w]
foreach figure $figures {
  puts $channel [join $figure \t]
}
puts $channel end
close $channel
puts "protocol_check: $mode at $corner, [llength $figures] figures in $out_file"
