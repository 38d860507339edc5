# tie wiring of the spare clusters
#
# Each tied pin reaches a Metal3 trunk over one of its cluster's three rails by a Metal2 stub
# straight from the pin, so that a later change in the metal layers frees an input by cutting its
# stub alone.

set tie_via1 {Via1_YY Via1_XY}
set tie_via2 Via2_YX
set tie_grid 5

proc tie_box_overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

proc tie_box_grow {box by} {
  lassign $box x0 y0 x1 y1
  list [expr {$x0 - $by}] [expr {$y0 - $by}] [expr {$x1 + $by}] [expr {$y1 + $by}]
}

proc tie_snap {value} {
  global tie_grid
  expr {int(round(double($value) / $tie_grid)) * $tie_grid}
}

# Metal1 shapes of a pin, as boxes
proc tie_pin_boxes {iterm} {
  set boxes {}
  foreach shape [$iterm getGeometries] {
    lassign $shape layer rect
    if {[$layer getName] eq "Metal1"} {
      lappend boxes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  return $boxes
}

# half sizes of a via's shapes on a layer, as {x y}
proc tie_via_half {via layer} {
  foreach box [$via getBoxes] {
    if {[[$box getTechLayer] getName] eq $layer} {
      return [list [expr {max(-[$box xMin], [$box xMax])}] [expr {max(-[$box yMin], [$box yMax])}]]
    }
  }
  error "tie layout: via [$via getName] has no $layer shape"
}

# The stubs that one pin can take: a Via1 inside one of the pin's shapes, Metal2 straight to the
# rail and a Via2 there, clear of the other pins and stubs. Places on the Metal2 tracks come
# first, then the shorter stubs. Each is {x y via1 footprint rail_y}.
proc tie_stubs {iterm rail_y other_pins stubs} {
  global tie_via1 tie_via2 track_x_pitch
  set tech [[ord::get_db] getTech]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set pitch [expr {round($track_x_pitch * $units)}]
  set space [[$tech findLayer Metal2] getSpacing]
  lassign [tie_via_half [$tech findVia $tie_via2] Metal2] via2_x via2_y
  set found {}
  foreach box [tie_pin_boxes $iterm] {
    lassign $box px0 py0 px1 py1
    foreach name $tie_via1 {
      set via [$tech findVia $name]
      lassign [tie_via_half $via Metal1] half_x half_y
      lassign [tie_via_half $via Metal2] pad_x pad_y
      set x_low [expr {$px0 + $half_x}]
      set x_high [expr {$px1 - $half_x}]
      set y_low [expr {$py0 + $half_y}]
      set y_high [expr {$py1 - $half_y}]
      if {$x_low > $x_high || $y_low > $y_high} continue
      set y [expr {min(max($rail_y, $y_low), $y_high)}]
      if {[tie_snap $y] < $y_low || [tie_snap $y] > $y_high} continue
      set y [tie_snap $y]
      set places {}
      for {set x [expr {(($x_low + $pitch - 1) / $pitch) * $pitch}]} {$x <= $x_high} {incr x $pitch} {
        lappend places [list 0 $x]
      }
      set middle [tie_snap [expr {($x_low + $x_high) / 2}]]
      if {$middle >= $x_low && $middle <= $x_high} {
        lappend places [list 1 $middle]
      }
      foreach place $places {
        lassign $place off_track x
        set half [expr {max($pad_x, $via2_x)}]
        set footprint [list [expr {$x - $half}] [expr {min($y - $pad_y, $rail_y - $via2_y)}] \
          [expr {$x + $half}] [expr {max($y + $pad_y, $rail_y + $via2_y)}]]
        set clear 1
        foreach other $other_pins {
          if {[tie_box_overlap $footprint $other]} { set clear 0; break }
        }
        if {!$clear} continue
        # two stubs from either side of a rail at one x share its Via2, which joins them to the trunk
        foreach stub $stubs {
          if {[lindex $stub 4] == $rail_y && [lindex $stub 0] == $x} continue
          if {[tie_box_overlap [tie_box_grow $footprint $space] [lindex $stub 3]]} { set clear 0; break }
        }
        if {!$clear} continue
        lappend found [list $off_track [expr {abs($y - $rail_y)}] [list $x $y $name $footprint $rail_y]]
      }
    }
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $found]] { lindex $entry 2 }
}

proc tie_stub {iterm rail_y other_pins stubs} {
  lindex [tie_stubs $iterm $rail_y $other_pins $stubs] 0
}

proc tie_others {iterm other_pins} {
  set own [tie_pin_boxes $iterm]
  lmap box $other_pins { expr {[lsearch -exact $own $box] >= 0 ? [continue] : $box} }
}

# Stubs for a cluster's pins, as {iterm rail_y} each, the pins with the fewest places first.
# Returns the stubs in the order of the requests.
proc tie_place_stubs {requests other_pins} {
  set block [ord::get_db_block]
  set order {}
  set index 0
  foreach request $requests {
    lassign $request iterm rail_y
    lappend order [list [llength [tie_stubs $iterm $rail_y [tie_others $iterm $other_pins] {}]] $index]
    incr index
  }
  set stubs {}
  set placed [dict create]
  foreach entry [lsort -integer -index 0 $order] {
    lassign [lindex $requests [lindex $entry 1]] iterm rail_y
    set stub [tie_stub $iterm $rail_y [tie_others $iterm $other_pins] $stubs]
    if {![llength $stub]} {
      error "tie layout: no stub from [[$iterm getInst] getName]/[[$iterm getMTerm] getName] to the rail at [expr {$rail_y / double([$block getDbUnitsPerMicron])}] um"
    }
    lappend stubs $stub
    dict set placed [lindex $entry 1] $stub
  }
  lmap index [lsort -integer [dict keys $placed]] { dict get $placed $index }
}

# Draws one tie net as its own fixed wiring: each stub from its pin up to the rail, and the
# trunk along the rail that joins them. The router keeps fixed wiring as it is.
proc tie_draw {net stubs rail_y} {
  global tie_via2
  set tech [[ord::get_db] getTech]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  set xs {}
  foreach stub $stubs {
    lassign $stub x y via1
    $encoder newPath [$tech findLayer Metal1] FIXED
    $encoder addPoint $x $y
    $encoder addTechVia [$tech findVia $via1]
    if {$y != $rail_y} {
      $encoder addPoint $x $rail_y
    }
    if {$x ni $xs} {
      $encoder addTechVia [$tech findVia $tie_via2]
    }
    lappend xs $x
  }
  $encoder newPath [$tech findLayer Metal3] FIXED
  $encoder addPoint [tcl::mathfunc::min {*}$xs] $rail_y
  $encoder addPoint [tcl::mathfunc::max {*}$xs] $rail_y
  $encoder end
}

# The supply vias from the rails up to the Metal4 straps are left out under a cluster, so that
# the trunks can run over the rails. Each rail there is still fed by the straps beside it.
proc tie_clear_rails {box} {
  set block [ord::get_db_block]
  set removed 0
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} continue
        set via [$sbox getBlockVia]
        if {$via eq "NULL"} { set via [$sbox getTechVia] }
        if {[[$via getBottomLayer] getName] ni {Metal1 Metal2 Metal3}} continue
        if {[tie_box_overlap $box [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]]} {
          odb::dbSBox_destroy $sbox
          incr removed
        }
      }
    }
  }
  return $removed
}
