# spare clusters: contents, constant pins, ties, packing and places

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
        lappend constants [list $role D either] [list $role RESET_B high]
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

# Cells and tie slots over the cluster's two rows: the narrowest cluster, each row with a tie
# slot, and of those the one whose rows hold the most even number of tied inputs, since a row's
# inputs reach a tie over its outer rail or the middle one, each tie at most spare_tie_fanout.
# Returns the width and the rows, each row's items widest first.
proc spare_pack {members ties} {
  global spare_rows
  if {$spare_rows != 2} {
    error "spare_pack: packs two rows, not $spare_rows"
  }
  set tied [dict create]
  foreach constant [spare_constants $members] {
    dict incr tied [lindex $constant 0]
  }
  set items {}
  foreach member $members {
    lassign $member role master
    set pins [expr {[dict exists $tied $role] ? [dict get $tied $role] : 0}]
    lappend items [list $role $master [[[ord::get_db] findMaster $master] getWidth] $pins]
  }
  global spare_slot
  set index 0
  foreach tie $ties {
    lappend items [list slot_$index $spare_slot [[[ord::get_db] findMaster $spare_slot] getWidth] 0]
    incr index
  }
  set items [lsort -integer -decreasing -index 2 $items]
  set count [llength $items]
  set best {}
  # the widest item stays in the lower row, which leaves out the mirrored packings
  for {set mask 0} {$mask < (1 << ($count - 1))} {incr mask} {
    set used {0 0}
    set pins {0 0}
    set slots {0 0}
    for {set item 0} {$item < $count} {incr item} {
      set row [expr {$item ? ($mask >> ($item - 1)) & 1 : 0}]
      lassign [lindex $items $item] role master width tied_pins
      lset used $row [expr {[lindex $used $row] + $width}]
      lset pins $row [expr {[lindex $pins $row] + $tied_pins}]
      if {[string match slot_* $role]} { lset slots $row [expr {[lindex $slots $row] + 1}] }
    }
    if {![lindex $slots 0] || ![lindex $slots 1]} continue
    set cost [list [tcl::mathfunc::max {*}$used] [expr {abs([lindex $pins 0] - [lindex $pins 1])}]]
    if {![llength $best] || [lindex $cost 0] < [lindex $best 0 0] ||
        ([lindex $cost 0] == [lindex $best 0 0] && [lindex $cost 1] < [lindex $best 0 1])} {
      set best [list $cost $mask]
    }
  }
  set mask [lindex $best 1]
  set rows {{} {}}
  for {set item 0} {$item < $count} {incr item} {
    set row [expr {$item ? ($mask >> ($item - 1)) & 1 : 0}]
    lset rows $row [concat [lindex $rows $row] [list [lrange [lindex $items $item] 0 2]]]
  }
  list [lindex $best 0 0] $rows
}

# cluster places of release 1.2, as {cluster x y gate hclk} with the lower left corner in um
set ::spare_places_file [file join [file dirname [info script]] spares.csv]
proc spare_places {} {
  set file $::spare_places_file
  set channel [open $file]
  set places {}
  foreach line [split [read $channel] \n] {
    if {$line eq "" || [string index $line 0] eq "#" || $line eq "cluster,x_um,y_um,gate,hclk"} continue
    set fields [split $line ,]
    if {[llength $fields] != 5 || [lindex $fields 0] != [llength $places]} {
      error "spare_places: $file: unparsed line: $line"
    }
    lappend places $fields
  }
  close $channel
  if {![llength $places]} {
    error "spare_places: $file holds no cluster"
  }
  return $places
}

# the box of each cluster of release 1.2 in um, as {x0 y0 x1 y1}
proc spare_boxes {} {
  global spare_rows
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set row_height [expr {[[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight] / double($units)}]
  set boxes {}
  foreach place [spare_places] {
    lassign $place index x y gated hclk
    set members [spare_members $gated $hclk]
    lassign [spare_pack $members [spare_ties [spare_constants $members]]] width
    lappend boxes [list $x $y [expr {$x + $width / double($units)}] [expr {$y + $spare_rows * $row_height}]]
  }
  return $boxes
}
