# Spare inputs are tied here, after the flow's tie repair, which would give each pin a tie of its
# own. A tie takes the slot that the spare stage held for it in its cluster.
#
# A cluster has two rows and three ties: a low tie whose trunk runs over the lower rail for pins
# of the lower row, a low tie over the upper rail for pins of the upper row, and a high tie over
# the middle rail, which both rows reach, for the pins held high and the pins that the other two
# cannot take.
source [file dirname [info script]]/spare_cluster.tcl
source [file dirname [info script]]/tie_layout.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

set spare_clusters [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^eco_spare_(\d+)_(.+)$} [$inst getName] -> index role]} {
    dict set spare_clusters $index $role $inst
  }
}
if {![dict size $spare_clusters]} {
  error "spare ties: the design holds no spare cluster"
}

set spare_tie_count 0
set spare_tied_pins 0
set rail_vias 0
dict for {index cells} $spare_clusters {
  set members [spare_members [dict exists $cells gate] [dict exists $cells flop_hclk]]
  set ties [spare_ties [spare_constants $members]]
  if {[lsort [lmap tie $ties { lindex $tie 0 }]] ne {high low low}} {
    error "spare ties: cluster $index needs ties [lmap tie $ties { lindex $tie 0 }], where the layout takes two low and one high"
  }

  # rows and rails
  set x0 ""
  foreach inst [dict values $cells] {
    set box [$inst getBBox]
    if {$x0 eq ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    }
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  if {$y1 - $y0 != 2 * $row_height} {
    error "spare ties: cluster $index is not two rows high"
  }
  set rail(lower) $y0
  set rail(middle) [expr {$y0 + $row_height}]
  set rail(upper) $y1
  proc row_of {inst} {
    upvar y0 y0 row_height row_height
    expr {([[$inst getBBox] yMin] - $y0) / $row_height}
  }

  # a slot for each tie: one in each row for the low ties, the one left for the high tie
  set slots [lsort -dictionary [lsearch -all -inline -glob [dict keys $cells] slot_*]]
  set slot(lower) ""
  set slot(upper) ""
  set slot(middle) ""
  foreach name $slots {
    set row [row_of [dict get $cells $name]]
    if {$row == 0 && $slot(lower) eq ""} {
      set slot(lower) $name
    } elseif {$row == 1 && $slot(upper) eq ""} {
      set slot(upper) $name
    } else {
      set slot(middle) $name
    }
  }
  if {$slot(lower) eq "" || $slot(upper) eq "" || $slot(middle) eq "" || [llength $slots] != 3} {
    error "spare ties: cluster $index holds no tie slot in each row"
  }

  # every pin of the cluster, which no stub may cross; stubs stay inside the cluster's rows
  set other_pins {}
  dict for {role inst} $cells {
    if {[string match slot_* $role]} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      lappend other_pins {*}[tie_pin_boxes $iterm]
    }
  }

  # A free input goes to a rail that its stub can reach, since some inputs lie over another pin
  # of their cell on one side, and to the less loaded tie of the two. Pins held high go to the
  # high tie, on the middle rail where the fanout allows, else on an outer one.
  set choices {}
  foreach constant [spare_constants $members] {
    lassign $constant role pin value
    set iterm [[dict get $cells $role] findITerm $pin]
    set row [row_of [dict get $cells $role]]
    set others [tie_others $iterm $other_pins]
    set sides {}
    foreach side [expr {$row ? {middle upper} : {lower middle}}] {
      if {[llength [tie_stub $iterm $rail($side) $others {}]]} {
        lappend sides $side
      }
    }
    if {![llength $sides]} {
      error "spare ties: no rail of cluster $index for $role/$pin"
    }
    lappend choices [list $value $sides $iterm]
  }
  set found 0
  foreach high_side {middle lower upper} {
    foreach side {lower upper middle} {
      set pins($side) {}
      set tie_value($side) [expr {$side eq $high_side ? "high" : "low"}]
    }
    set fits 1
    set order [lsort -integer -index 0 [lmap choice $choices {
      lassign $choice value sides iterm
      if {$value ne "either"} {
        set sides [lmap side $sides { expr {$tie_value($side) eq $value ? $side : [continue]} }]
      }
      list [llength $sides] $sides $iterm
    }]]
    foreach entry $order {
      lassign $entry count sides iterm
      if {!$count} { set fits 0; break }
      set pick [lindex $sides 0]
      foreach side $sides {
        if {[llength $pins($side)] < [llength $pins($pick)]} { set pick $side }
      }
      lappend pins($pick) $iterm
    }
    foreach side {lower upper middle} {
      if {[llength $pins($side)] > $spare_tie_fanout} { set fits 0 }
    }
    if {$fits} { set found 1; break }
  }
  if {!$found} {
    error "spare ties: the tied inputs of cluster $index fit no three ties of $spare_tie_fanout"
  }

  # ties in their slots
  set tie_insts {}
  foreach side {lower upper middle} {
    set value $tie_value($side)
    set place [dict get $cells $slot($side)]
    lassign [$place getLocation] x y
    set orient [$place getOrient]
    odb::dbInst_destroy $place
    set suffix [string range $slot($side) 5 end]
    set master [expr {$value eq "low" ? "sg13g2_tielo" : "sg13g2_tiehi"}]
    set tie_inst [odb::dbInst_create $block [$db findMaster $master] eco_spare_${index}_tie_$suffix]
    $tie_inst setOrient $orient
    $tie_inst setLocation $x $y
    $tie_inst setPlacementStatus FIRM
    lappend tie_insts $tie_inst
    set net [odb::dbNet_create $block eco_spare_${index}_${value}_$suffix]
    set output [$tie_inst findITerm [expr {$value eq "low" ? "L_LO" : "L_HI"}]]
    $output connect $net
    foreach iterm $pins($side) {
      $iterm connect $net
      incr spare_tied_pins
    }
    set tie_pins($side) [concat [list $output] $pins($side)]
    set tie_net($side) $net
    $tie_inst setDoNotTouch 1
    $net setDoNotTouch 1
    incr spare_tie_count
  }

  foreach inst $tie_insts {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      lappend other_pins {*}[tie_pin_boxes $iterm]
    }
  }

  set reach [list [expr {$x0 - $units}] [expr {$y0 - $units}] [expr {$x1 + $units}] [expr {$y1 + $units}]]
  incr rail_vias [tie_clear_rails $reach]

  # wiring
  set requests {}
  foreach side {lower upper middle} {
    foreach iterm $tie_pins($side) {
      lappend requests [list $iterm $rail($side)]
    }
  }
  set stubs [tie_place_stubs $requests $other_pins]
  foreach side {lower upper middle} {
    set count [llength $tie_pins($side)]
    tie_draw $tie_net($side) [lrange $stubs 0 $count-1] $rail($side)
    set stubs [lrange $stubs $count end]
  }

  # logic and diodes stay as placed; the flops and the gate stay free for the tree builder
  dict for {role inst} $cells {
    if {![string match flop* $role] && $role ne "gate" && ![string match slot_* $role]} {
      $inst setDoNotTouch 1
    }
  }
}
puts "spare ties: $spare_tie_count ties on $spare_tied_pins pins in [dict size $spare_clusters] clusters, each pin by a stub of its own; $rail_vias rail vias left out under the clusters"
