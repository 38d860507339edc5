# spare clusters: contents, constant pins and ties, and the grid they lie on

# cells of a cluster as {role master}
proc spare_members {gated hclk} {
  global spare_logic spare_flop spare_gate
  set members {}
  dict for {role master} $spare_logic {
    lappend members [list $role $master]
  }
  lappend members [list flop $spare_flop]
  if {$gated} {
    lappend members [list gate $spare_gate]
  }
  if {$hclk} {
    lappend members [list flop_hclk $spare_flop]
  }
  return $members
}

# pins held at a constant, as {role pin value}; a logic input may take either value
proc spare_constants {members} {
  set constants {}
  foreach member $members {
    lassign $member role master
    switch -glob $role {
      flop* {
        lappend constants [list $role D low] [list $role RESET_B high]
      }
      gate {
        lappend constants [list $role GATE high]
      }
      diode {}
      default {
        foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
          if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
            lappend constants [list $role [$mterm getName] either]
          }
        }
      }
    }
  }
  return $constants
}

# ties of a cluster, fewest first, each as {value pins} with pins as {role pin} and at most
# spare_tie_fanout of them; logic inputs fill the room that the fixed values leave
proc spare_ties {constants} {
  global spare_tie_fanout
  set fixed(low) {}
  set fixed(high) {}
  set free {}
  foreach constant $constants {
    lassign $constant role pin value
    if {$value eq "either"} {
      lappend free [list $role $pin]
    } else {
      lappend fixed($value) [list $role $pin]
    }
  }
  set count(low) [expr {([llength $fixed(low)] + $spare_tie_fanout - 1) / $spare_tie_fanout}]
  set count(high) [expr {([llength $fixed(high)] + $spare_tie_fanout - 1) / $spare_tie_fanout}]
  while {($count(low) + $count(high)) * $spare_tie_fanout < [llength $constants]} {
    incr count(low)
  }
  set ties {}
  foreach value {low high} {
    set pins $fixed($value)
    for {set index 0} {$index < $count($value)} {incr index} {
      set taken [lrange $pins 0 $spare_tie_fanout-1]
      set pins [lrange $pins $spare_tie_fanout end]
      while {[llength $taken] < $spare_tie_fanout && [llength $free]} {
        set free [lassign $free next]
        lappend taken $next
      }
      lappend ties [list $value $taken]
    }
  }
  return $ties
}

# area of a cluster in um2, its ties included
proc spare_area {gated hclk} {
  global spare_slot
  set db [ord::get_db]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set members [spare_members $gated $hclk]
  set masters [lmap member $members { lindex $member 1 }]
  foreach tie [spare_ties [spare_constants $members]] {
    lappend masters [expr {[lindex $tie 0] eq "low" ? "sg13g2_tielo" : "sg13g2_tiehi"}]
  }
  set area 0.0
  foreach name $masters {
    set master [$db findMaster $name]
    set area [expr {$area + [$master getWidth] * double([$master getHeight]) / ($units * $units)}]
  }
  return $area
}

# grid points over the core in um, as {column row x y}, a whole number of pitches each way
proc spare_grid {x0 y0 x1 y1} {
  global spare_pitch
  set columns [expr {max(1, round(($x1 - $x0) / $spare_pitch))}]
  set rows [expr {max(1, round(($y1 - $y0) / $spare_pitch))}]
  set step_x [expr {($x1 - $x0) / $columns}]
  set step_y [expr {($y1 - $y0) / $rows}]
  set points {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      lappend points [list $column $row [expr {$x0 + ($column + 0.5) * $step_x}] [expr {$y0 + ($row + 0.5) * $step_y}]]
    }
  }
  return $points
}

# The south region holds the fabric clock's registers, which need a spare flop on hclk within reach,
# so it takes a grid of its own fitted to its edges in place of the core's points inside it. Points
# come as {column row x y region}, region 1 for the south region's own.
proc spare_points {core south} {
  lassign $south x0 y0 x1 y1
  set points {}
  foreach point [spare_grid {*}$core] {
    lassign $point column row x y
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} continue
    lappend points [list {*}$point 0]
  }
  foreach point [spare_grid {*}$south] {
    lappend points [list {*}$point 1]
  }
  return $points
}

# a clock gate in one cluster of four
proc spare_gated {column row} {
  expr {$column % 2 == 0 && $row % 2 == 0}
}
