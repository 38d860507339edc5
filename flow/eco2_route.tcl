source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/../tools/hooks.tcl
set_thread_count $threads

read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
  read_lef $kit/sg13g2_sram/lef/$master.lef
}
read_def $flow_dir/pruned.def
set block [ord::get_db_block]

# changed pins, as the rewire listed them
set channel [open $flow_dir/changes.txt]
set new_nets {}
set losing {}
set added [dict create]
foreach line [split [read $channel] \n] {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    new { lappend new_nets [lindex $words 1] }
    added { dict lappend added [lindex $words 1] [list [lindex $words 2] [lindex $words 3]] }
    removed { lappend losing [lindex $words 1] }
    "" {}
    default { error "eco2 route: line of changes.txt not read: $line" }
  }
}
close $channel
if {![dict size $added]} {
  error "eco2 route: changes.txt adds no pin"
}

# names as changes.txt gives them, with or without escaped brackets
proc name_forms {name} {
  set bare [string map {\\\[ \[ \\\] \]} $name]
  list $name $bare [string map {\[ \\\[ \] \\\]} $bare]
}

proc find_net {name} {
  foreach form [name_forms $name] {
    set net [$::block findNet $form]
    if {$net ne "NULL"} {
      return $net
    }
  }
  error "eco2 route: no net $name"
}

proc find_pin {instance pin} {
  foreach form [name_forms $instance] {
    set iterm [$::block findITerm $form/$pin]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  error "eco2 route: no pin $instance/$pin"
}

set held_wires {}

# Turns a net's routed wire into special wiring of the same net, shape by shape, so that the
# router keeps it where it is.
proc hold_wire {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set walk [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  set count 0
  $walk begin $wire
  while {[$walk next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set box [$via getBBox]
      odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr count
  }
  odb::dbWire_destroy $wire
  lappend ::held_wires $swire
  return $count
}

# fill is redrawn later, so it only blocks tracks here
set fills 0
foreach fill [$block getFills] {
  odb::dbFill_destroy $fill
  incr fills
}

# nets to route: the new ones in full, and a branch of each net that gains pins
set routed [dict create]
set parked {}
foreach name $new_nets {
  set net [find_net $name]
  if {[$net getWire] ne "NULL" || [llength [$net getSWires]]} {
    error "eco2 route: new net $name already has wiring"
  }
  dict set routed [$net getName] new
}

# With ECO2_RENEW_TIES at 1, a tie net that loses pins is routed anew in full, where its wiring
# lies in Metal1 to Metal3 alone. Its old wiring runs over the inputs that the change frees, and
# held there it leaves those pins too little room.
set renew_ties [expr {[info exists ::env(ECO2_RENEW_TIES)] && $::env(ECO2_RENEW_TIES)}]
foreach name [lsort -unique $losing] {
  set net [find_net $name]
  if {!$renew_ties || [dict exists $routed [$net getName]] || [$net getWire] eq "NULL"} continue
  set tie 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}} {
      set tie 1
    }
  }
  if {!$tie} continue
  set walk [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  set low 1
  $walk begin [$net getWire]
  while {[$walk next $shape]} {
    set layer [expr {[$shape isVia] ? [[$shape getTechVia] getTopLayer] : [$shape getTechLayer]}]
    if {[$layer getName] ni {Metal1 Metal2 Metal3}} {
      set low 0
    }
  }
  if {!$low} continue
  odb::dbWire_destroy [$net getWire]
  dict set routed [$net getName] renewed
}

# A net that gains pins keeps its old wiring as its own special wiring, and in this session only
# the added pins and, for each of them, a block pin on Metal3 at the nearest old Via2 or Via3, so
# that the branch ends on a point of the old wiring. A branch that ended inside a patch or along
# a segment would touch the net by metal alone, which the wiring check and extraction refuse.
# The old pins are taken off the net for this session.
set joins {}
set metal3 [[ord::get_db_tech] findLayer Metal3]
set half_width [expr {[$metal3 getWidth] / 2}]
foreach name [dict keys $added] {
  set net [find_net $name]
  if {[dict exists $routed [$net getName]]} continue
  set pins {}
  foreach pin [dict get $added $name] {
    set iterm [find_pin {*}$pin]
    if {[$iterm getNet] ne $net} {
      error "eco2 route: [join $pin /] is not on $name"
    }
    lappend pins $iterm
  }
  if {[$net getWire] eq "NULL"} {
    dict set routed [$net getName] renewed
    continue
  }

  set points {}
  set walk [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $walk begin [$net getWire]
  while {[$walk next $shape]} {
    if {![$shape isVia]} continue
    set via [$shape getTechVia]
    if {$via eq "NULL" || [[$via getBottomLayer] getName] ni {Metal2 Metal3}} continue
    lappend points [list [expr {([$shape xMin] + [$shape xMax]) / 2}] [expr {([$shape yMin] + [$shape yMax]) / 2}]]
  }
  # What is left of a net with no Via2 or Via3, such as the stub at a driver whose only load left,
  # lies in Metal1 and Metal2 and is routed anew with the net.
  if {![llength $points]} {
    odb::dbWire_destroy [$net getWire]
    dict set routed [$net getName] renewed
    continue
  }

  foreach iterm $pins {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest ""
    foreach point [lsort -unique $points] {
      lassign $point point_x point_y
      set distance [expr {abs($point_x - $x) + abs($point_y - $y)}]
      if {$nearest eq "" || $distance < $best} {
        set nearest $point
        set best $distance
      }
    }
    lassign $nearest point_x point_y
    set bterm [$block findBTerm eco2_join_$point_x\_$point_y]
    if {$bterm eq "NULL"} {
      set bterm [odb::dbBTerm_create $net eco2_join_$point_x\_$point_y]
      $bterm setSigType SIGNAL
      $bterm setIoType INOUT
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $metal3 [expr {$point_x - $half_width}] [expr {$point_y - $half_width}] \
        [expr {$point_x + $half_width}] [expr {$point_y + $half_width}]
      $bpin setPlacementStatus FIRM
      lappend joins $bterm
    }
    puts [format "eco2 route: %s: %s/%s joins at (%.3f %.3f), %.1f um away" $name \
      [[$iterm getInst] getName] [[$iterm getMTerm] getName] [expr {$point_x / 1000.0}] [expr {$point_y / 1000.0}] [expr {$best / 1000.0}]]
  }

  foreach other [$net getITerms] {
    if {$other ni $pins} {
      $other disconnect
      lappend parked $other $net
    }
  }
  foreach bterm [$net getBTerms] {
    if {$bterm ni $joins} {
      $bterm disconnect
    }
  }
  hold_wire $net
  dict set routed [$net getName] branch
}

# every other net is held
set held 0
set shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $routed [$net getName]]} continue
  incr shapes [hold_wire $net]
  $net setSpecial
  incr held
}
puts "eco2 route: [dict size $routed] nets to route ([llength [lsearch -all [dict values $routed] renewed]] tie nets in full), $held nets held with $shapes shapes, $fills fill shapes dropped"

# route on Metal1 to Metal3 alone, on the flow's tracks and capacity
set bottom_layer Metal1
set top_layer Metal3
set_routing_layers -signal $bottom_layer-$top_layer -clock $bottom_layer-$top_layer
set_global_routing_layer_adjustment Metal2-$top_layer $layer_adjustment
global_route -congestion_report_file $flow_dir/eco2_grt_congestion.rpt -verbose
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -skip_antennas -no_timing \
  -output_drc $flow_dir/eco2_route_drc.rpt -verbose 1

# what the router left
# Markers of a branch net at one of its parked pins come from this session alone, since that pin
# meets the net's held wiring while it is off the net. They are counted apart.
proc parked_at {marker} {
  set box [$marker getBBox]
  foreach {term net} $::parked {
    set term_box [$term getBBox]
    if {[$term_box xMin] <= [$box xMax] && [$box xMin] <= [$term_box xMax]
        && [$term_box yMin] <= [$box yMax] && [$box yMin] <= [$term_box yMax]} {
      foreach source [$marker getSources] {
        if {[$source getName] eq [$net getName]} {
          return 1
        }
      }
    }
  }
  return 0
}

set markers [route_markers $flow_dir/eco2_route_check.rpt]
set real {}
set session_only 0
foreach category [$block getMarkerCategories] {
  foreach kind [$category getMarkerCategories] {
    foreach marker [$kind getMarkers] {
      if {[parked_at $marker]} {
        incr session_only
        continue
      }
      set box [$marker getBBox]
      lappend real [format "%s at (%.3f %.3f) (%.3f %.3f): %s" [$kind getName] \
        [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] [expr {[$box xMax] / 1000.0}] [expr {[$box yMax] / 1000.0}] \
        [lmap source [$marker getSources] {$source getName}]]
    }
  }
}
if {$session_only + [llength $real] != $markers} {
  error "eco2 route: $markers markers reported, [expr {$session_only + [llength $real]}] read from the database"
}
set channel [open $flow_dir/eco2_route_markers.txt w]
puts $channel [join $real \n]
close $channel

# Antennas are judged on the spliced layout, since the parked drivers are missing here.
set antennas [check_antennas -report_file $flow_dir/eco2_route_antenna.rpt]
set faults [wiring_faults]
set unrouted {}
foreach name [lsort [dict keys $routed]] {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    lappend unrouted $name
  }
}

# the nets routed anew in full, whose whole wiring the splice replaces
foreach bterm $joins {
  odb::dbBTerm_destroy $bterm
}
set channel [open $flow_dir/renewed.txt w]
foreach name [lsort [dict keys $routed]] {
  if {[dict get $routed $name] eq "renewed"} {
    puts $channel $name
  }
}
close $channel

# Held wiring stays out of the scratch DEF, since only the routed nets' new wiring is taken
# from it and a special wire with two odd sides, as some small patches have, cannot be written.
foreach swire $held_wires {
  odb::dbSWire_destroy $swire
}
write_def $flow_dir/scratch.def

puts "eco2 route: [llength $real] router markers and $session_only at parked pins, $antennas antenna violations, $faults wiring faults, [llength $unrouted] nets without wire $unrouted"
foreach line $real {
  puts "eco2 route: $line"
}
if {[llength $real] || $faults || [llength $unrouted]} {
  error "eco2 route: the routed nets are not clean"
}
