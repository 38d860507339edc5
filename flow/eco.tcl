set stage_input route
source [file dirname [info script]]/open.tcl
set block [ord::get_db_block]
lassign [split $signal_layers -] bottom_layer top_layer

# extracted timing of the routed block
proc read_extraction {file} {
  global rcx_rules corners
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $file
  foreach corner $corners {
    read_spef -corner $corner $file
  }
}

# what the ECO must mend: slack under its margins at either corner, and limit violations
proc eco_misses {} {
  global corners eco_setup_margin eco_hold_margin
  set misses {}
  foreach corner $corners {
    set setup [worst_slack -max -corner $corner]
    set hold [worst_slack -min -corner $corner]
    puts [format "eco: setup slack %.3f ns, hold slack %.3f ns at %s" $setup $hold $corner]
    if {$setup < $eco_setup_margin} {
      lappend misses "setup at $corner"
    }
    if {$hold < $eco_hold_margin} {
      lappend misses "hold at $corner"
    }
  }
  foreach {limit count} [list slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count] \
      fanout [sta::max_fanout_violation_count]] {
    if {$count} {
      lappend misses "$count $limit"
    }
  }
  return $misses
}

# each cell's place and master, and the net on each pin, to find what the repair touched
proc cell_states {block} {
  set states [dict create]
  foreach inst [$block getInsts] {
    set pins [dict create]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set pins [[$iterm getMTerm] getName] [$net getName]
      }
    }
    dict set states [$inst getName] [list [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]] $pins]
  }
  return $states
}

read_extraction $flow_dir/eco_input.spef
set misses [eco_misses]

if {![llength $misses]} {
  puts "eco: nothing to mend"
} else {
  puts "eco: mending [join $misses {, }]"
  set before [cell_states $block]

  # repair on the extracted wires, with estimates for the nets that it makes or changes
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $eco_setup_margin
  repair_timing -hold -hold_margin $eco_hold_margin
  detailed_placement
  check_placement

  # Every net of a new, moved, resized or removed cell, and every net that changed on a pin, loses
  # its wires and is routed again, since the router keeps the wires that it finds.
  set after [cell_states $block]
  set touched {}
  dict for {name state} $after {
    lassign $state shape pins
    if {![dict exists $before $name]} {
      lappend touched {*}[dict values $pins]
      continue
    }
    lassign [dict get $before $name] old_shape old_pins
    if {$shape ne $old_shape} {
      lappend touched {*}[dict values $pins] {*}[dict values $old_pins]
      continue
    }
    dict for {pin net} $pins {
      if {![dict exists $old_pins $pin] || [dict get $old_pins $pin] ne $net} {
        lappend touched $net
        if {[dict exists $old_pins $pin]} {
          lappend touched [dict get $old_pins $pin]
        }
      }
    }
  }
  dict for {name state} $before {
    if {![dict exists $after $name]} {
      lappend touched {*}[dict values [lindex $state 1]]
    }
  }
  set rerouted 0
  foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
  set added [expr {[dict size $after] - [dict size $before]}]
  puts "eco: $added cells added, wires of $rerouted nets removed for a new route"
  global_route -end_incremental

  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $flow_dir/eco_drc.rpt -verbose 1
  for {set round 0} {$round < $antenna_rounds} {incr round} {
    if {![check_antennas]} break
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    global_connect
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
      -output_drc $flow_dir/eco_drc.rpt -verbose 1
  }
  global_connect

  read_extraction $flow_dir/eco_output.spef
  set misses [eco_misses]
  if {[llength $misses]} {
    error "eco: still missing [join $misses {, }]"
  }
}

# what the router left
set markers [route_markers $flow_dir/eco_check.rpt]
set antennas [check_antennas -report_file $flow_dir/eco_antenna.rpt]
set faults [wiring_faults]
puts "eco: $markers router markers, $antennas antenna violations, $faults wiring faults"
if {$markers || $antennas || $faults} {
  error "eco: the routed block is not clean"
}

write_db $flow_dir/eco.odb
write_def $flow_dir/eco.def
