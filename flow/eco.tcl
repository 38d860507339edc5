set stage_input route
source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/memory_inputs.tcl
source [file dirname [info script]]/added.tcl
source [file dirname [info script]]/vote_trees.tcl
source [file dirname [info script]]/memory_room.tcl
set block [ord::get_db_block]
record_added eco start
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

# Nets from the port buffers of inputs that run over eco_port_wire um. The metal fill adds most to
# such a net: the buffer of scan_in[7] drove 1.3 mm to its chain's first flop at 1.22 ns of slew
# at slow with the fill as grounded metal, and hold repair keeps that buffer small.
proc long_port_nets {} {
  global eco_port_wire
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set found {}
  foreach inst [$block getInsts] {
    if {![regexp {^input\d+$} [$inst getName]]} continue
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
    if {[[$net getWire] getLength] > $eco_port_wire * $units} {
      lappend found $net
    }
  }
  return $found
}

# a buffer halfway along each long port net
proc split_long_port_nets {} {
  global eco_port_buffer
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  foreach net [long_port_nets] {
    set points {}
    foreach iterm [$net getITerms] {
      lappend points [lrange [$iterm getAvgXY] 1 2]
    }
    lassign [lindex $points 0] x0 y0
    lassign [lindex $points end] x1 y1
    set at [list [expr {($x0 + $x1) / 2.0 / $units}] [expr {($y0 + $y1) / 2.0 / $units}]]
    insert_buffer -buffer_cell $eco_port_buffer -net [$net getName] -location $at
    puts "eco: [$net getName] takes a buffer at $at um"
  }
}

# what the ECO must mend: slack under its margins at either corner, limit violations and long
# port nets
proc eco_misses {} {
  global corners eco_setup_margin eco_hold_margin eco_limit_margin
  set misses {}
  set long [llength [long_port_nets]]
  if {$long} {
    lappend misses "$long long port nets"
  }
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
  foreach {limit share} [list capacitance [sta::max_capacitance_check_slack_limit] slew [sta::max_slew_check_slack_limit]] {
    puts [format "eco: the nearest %s limit is %.1f%% away" $limit [expr {100 * $share}]]
    if {$share < $eco_limit_margin} {
      lappend misses [format "%s within %.0f%% of a limit" $limit [expr {100 * $eco_limit_margin}]]
    }
  }
  return $misses
}

# The driver of the pin nearest its slew limit takes the next size, while the limit is within the
# margin and the repair above has left it. A 737 um net from a flop read 0.936 ns at slow, and
# the repair, which times on its own estimates, left it as it was.
proc strengthen_drivers {} {
  global eco_limit_margin
  set block [ord::get_db_block]
  set resized 0
  for {set step 0} {$step < 20 && [sta::max_slew_check_slack_limit] < $eco_limit_margin} {incr step} {
    with_output_to_variable text { report_check_types -max_slew -digits 3 }
    if {![regexp {\n(\S+)/(\w+)\s+[0-9.]+\s+[0-9.]+\s+-?[0-9.]+ \((MET|VIOLATED)\)} $text -> name pin]} {
      error "eco: no pin read from the slew report\n$text"
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
      error "eco: $name of the slew report is not in the layout"
    }
    set net [[$inst findITerm $pin] getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || [$driver isDoNotTouch] || ![regexp {^(.*_)(\d+)$} [[$driver getMaster] getName] -> kind size]} {
      puts "eco: the driver of $name/$pin cannot be sized up"
      break
    }
    set stronger ""
    foreach next {2 4 8 16} {
      if {$next > $size && [[ord::get_db] findMaster $kind$next] ne "NULL"} { set stronger $kind$next; break }
    }
    if {$stronger eq ""} {
      puts "eco: [$driver getName] has no larger size"
      break
    }
    replace_cell [$driver getName] $stronger
    incr resized
  }
  puts "eco: $resized drivers sized up for their slew"
}

# cells on the worst paths into each endpoint under the margin, at either corner
proc failing_path_cells {delay margin} {
  global corners eco_endpoint_paths
  set cells [dict create]
  foreach corner $corners {
    set endpoints [dict create]
    foreach end [find_timing_paths -path_delay $delay -corner $corner -slack_max $margin \
        -group_path_count 1000000 -endpoint_path_count $eco_endpoint_paths] {
      dict set endpoints [get_full_name [get_property $end endpoint]] 1
      foreach point [get_property $end points] {
        set cell [get_cells -quiet -of_objects [get_property $point pin]]
        if {$cell ne ""} {
          dict set cells [get_full_name $cell] 1
        }
      }
    }
    puts "eco: [dict size $endpoints] [dict get {max setup min hold} $delay] endpoints under $margin ns at $corner"
  }
  return $cells
}

# Every other cell is dont_touch while a repair runs, so that the repair changes only the
# failing paths and leaves the clock tree and the rest of the routed block alone.
proc fence {cells} {
  set fenced {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $cells [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend fenced $inst
    }
  }
  return $fenced
}

proc lift_fence {fenced} {
  foreach inst $fenced {
    $inst setDoNotTouch 0
  }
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

# A repair can take hold margin from a path whose new wires the estimate read short, so the ECO
# runs again on its own extraction, a few rounds at most.
set round 0
while {[llength $misses]} {
  incr round
  if {$round > $eco_rounds} {
    error "eco: still missing [join $misses {, }] after $eco_rounds rounds"
  }
  puts "eco: round $round, mending [join $misses {, }]"
  set before [cell_states $block]

  # drivers sized on the extracted wires first, since the repair below times on its estimates
  if {[lsearch -regexp $misses {slew}] >= 0} {
    strengthen_drivers
  }

  # repair on the extracted wires, with estimates for the nets that it makes or changes
  global_route -start_incremental
  if {[lsearch -glob $misses "* long port nets"] >= 0} {
    split_long_port_nets
    record_added eco port_buffers
  }

  # limits only where a limit misses, since the memory inputs' drivers sit in full rows
  if {[lsearch -regexp $misses {slew|capacitance|fanout}] >= 0} {
    repair_design -cap_margin $eco_limit_repair_margin -slew_margin $eco_limit_repair_margin
    record_added eco repair_design
    sharpen_memory_inputs
  }

  # setup: sizes first, buffers only if sizing falls short
  if {[lsearch -glob $misses "setup *"] >= 0} {
    set fenced [fence [failing_path_cells max $eco_setup_margin]]
    repair_timing -setup -setup_margin $eco_setup_margin -sequence sizeup
    set setup [tcl::mathfunc::min {*}[lmap corner $corners {worst_slack -max -corner $corner}]]
    if {$setup < $eco_setup_margin} {
      repair_timing -setup -setup_margin $eco_setup_margin -sequence buffer
    }
    lift_fence $fenced
    record_added eco setup_repair
  }

  # hold, with the budget as the repair's own limit on buffers; the repairs above can take hold
  # margin from a path that had it, so the paths are found again here
  set hold_cells [failing_path_cells min $eco_hold_margin]
  if {[dict size $hold_cells]} {
    set fenced [fence $hold_cells]
    set buffer_percent [expr {100.0 * $eco_cell_budget / [llength [$block getInsts]]}]
    set failed [catch {repair_timing -hold -hold_margin $eco_hold_margin {*}[hold_repair_options] \
      -max_buffer_percent $buffer_percent} message]
    lift_fence $fenced
    if {$failed && [string match *RSZ-0060* $message]} {
      error "eco: hold repair needs more than the budget of $eco_cell_budget cells"
    } elseif {$failed} {
      error $message
    }
    record_added eco hold_repair
  }

  detailed_placement
  check_placement

  # Every net of a new, moved, resized or removed cell, and every net that changed on a pin, loses
  # its wires and is routed again, since the router keeps the wires that it finds.
  set after [cell_states $block]
  set touched {}
  set counts [dict create added 0 resized 0 moved 0 removed 0]
  dict for {name state} $after {
    lassign $state shape pins
    if {![dict exists $before $name]} {
      lappend touched {*}[dict values $pins]
      dict incr counts added
      continue
    }
    lassign [dict get $before $name] old_shape old_pins
    if {$shape ne $old_shape} {
      lappend touched {*}[dict values $pins] {*}[dict values $old_pins]
      dict incr counts [expr {[lindex $shape 2] ne [lindex $old_shape 2] ? "resized" : "moved"}]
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
      dict incr counts removed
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
    }
    incr rerouted
  }
  dict with counts {
    puts "eco: $added cells added, $resized resized, $moved moved, $removed removed, $rerouted nets to route again"
    set cost [expr {$added + $resized + $moved + $removed}]
  }
  if {$cost > $eco_cell_budget} {
    error "eco: $cost cells added or changed, over the budget of $eco_cell_budget"
  }
  global_route -end_incremental

  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $flow_dir/eco_drc.rpt -verbose 1
  for {set antenna_round 0} {$antenna_round < $antenna_rounds} {incr antenna_round} {
    if {![check_antennas]} break
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    record_added eco antenna_repair
    global_connect
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
      -output_drc $flow_dir/eco_drc.rpt -verbose 1
  }
  global_connect

  read_extraction $flow_dir/eco_output.spef
  set misses [eco_misses]
}
if {!$round} {
  puts "eco: nothing to mend"
}
check_vote_trees eco $flow_dir/vote_trees_eco.txt
check_all_placed eco
# After the ECO each window keeps at least a tenth of its counted sites free.
report_memory_room eco $flow_dir/memory_room_eco.txt 10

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
