# Room before the SRAM inputs.
#
# In front of each SRAM's input pins lies a window: the rows from the outer edge of its capture
# strip and test multiplexer regions (or of its halo, where it has none) to memory_room_depth um
# beyond, over the span of its input pins. Only the sites that repair cells may use are counted:
# not those inside any region, under a hard placement blockage or under a fixed cell. A site is
# free when no cell stands on it, filler cells aside, so that the share is the same before and
# after the filler cells. A placement density screen over each window (memory_room_density)
# keeps part of it free for the repairs after placement.

set memory_room_depth 40.0
# The screen's highest density in percent. A window counts about 14,000 sites (route_17). Route_16's
# global route stage put up to 67 hold buffers into one window (u_hit_mem2); room for four times
# as many buffers of five sites (sg13g2_buf_2) is 1,340 sites, about 10% of a window. The vote
# loop's trees stand in the columns' areas, away from the windows, and take 5% for the repairs
# that follow them. With the 10% that the window must keep free after the ECO stage, 25% of the
# window stays free of placement: a density of 75%.
set memory_room_density 75

# a placement blockage of memory_room_density over each window, before global placement
proc create_memory_screens {} {
  global memory_room_density
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set screens 0
  foreach window [memory_windows] {
    lassign $window unit x0 y0 x1 y1
    set blockage [create_blockage -region [lmap value [list $x0 $y0 $x1 $y1] { expr {$value / double($units)} }] \
      -max_density $memory_room_density]
    lappend ::memory_screens $blockage
    incr screens
  }
  puts "memory room: $screens density screens of $memory_room_density% before the SRAM inputs"
}

# The screens act on global placement alone. The legalizer takes a blockage with a density as a
# hard one (and the spare clusters stand fixed under it), so they go before the cells are
# legalized; the free sites are then reported after every stage.
proc remove_memory_screens {} {
  set removed 0
  foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
      odb::dbBlockage_destroy $blockage
      incr removed
    }
  }
  puts "memory room: $removed density screens removed after global placement"
}

# the windows as a list of {unit x0 y0 x1 y1} in database units
proc memory_windows {} {
  global memory_room_depth
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set windows {}
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set unit [lindex [split [$macro getName] .] 0]
    set box [$macro getBBox]
    set pin_x0 ""
    set pin_x1 ""
    set low 0
    set high 0
    foreach iterm [$macro getITerms] {
      if {[$iterm getSigType] ne "SIGNAL" || ![$iterm isInputSignal]} continue
      set pin [$iterm getBBox]
      if {[$pin yMin] + [$pin yMax] < [$box yMin] + [$box yMax]} { incr low } else { incr high }
      set pin_x0 [expr {$pin_x0 eq "" ? [$pin xMin] : min($pin_x0, [$pin xMin])}]
      set pin_x1 [expr {$pin_x1 eq "" ? [$pin xMax] : max($pin_x1, [$pin xMax])}]
    }
    if {$pin_x0 eq ""} {
      error "memory_room: [$macro getName] has no input pins"
    }
    # the halo's edge, then the regions in front of the pins
    set halo ""
    foreach blockage [$block getBlockages] {
      if {[$blockage getInstance] ne "NULL" && [$blockage getInstance] ne $macro} continue
      set b [$blockage getBBox]
      if {[$b xMin] > [$box xMin] || [$b xMax] < [$box xMax] || [$b yMin] > [$box yMin] || [$b yMax] < [$box yMax]} continue
      if {[$blockage getMaxDensity] > 0} continue
      set halo $b
    }
    if {$halo eq ""} {
      error "memory_room: no halo around [$macro getName]"
    }
    set edge [expr {$low > $high ? [$halo yMin] : [$halo yMax]}]
    foreach region [$block getRegions] {
      if {[$region getName] ni [list capture_$unit test_$unit]} continue
      foreach b [$region getBoundaries] {
        if {[$b xMax] <= $pin_x0 || [$b xMin] >= $pin_x1} continue
        set edge [expr {$low > $high ? min($edge, [$b yMin]) : max($edge, [$b yMax])}]
      }
    }
    set depth [expr {round($memory_room_depth * $units)}]
    if {$low > $high} {
      lappend windows [list $unit $pin_x0 [expr {$edge - $depth}] $pin_x1 $edge]
    } else {
      lappend windows [list $unit $pin_x0 $edge $pin_x1 [expr {$edge + $depth}]]
    }
  }
  if {[llength $windows] != 6} {
    error "memory_room: [llength $windows] SRAM windows, where the block has six SRAMs"
  }
  return $windows
}

# counted and free sites of each window, as a dict of unit -> {counted free}
proc memory_room {} {
  set block [ord::get_db_block]
  set result [dict create]
  foreach window [memory_windows] {
    lassign $window unit wx0 wy0 wx1 wy1
    array unset state
    array unset width
    array unset origin
    # sites of the rows inside the window
    foreach row [$block getRows] {
      set r [$row getBBox]
      if {[$r yMin] < $wy0 || [$r yMax] > $wy1} continue
      set site_width [[$row getSite] getWidth]
      lassign [$row getOrigin] ox oy
      set first [expr {max(0, ($wx0 - $ox + $site_width - 1) / $site_width)}]
      set last [expr {min([$row getSiteCount], ($wx1 - $ox) / $site_width)}]
      for {set i $first} {$i < $last} {incr i} {
        set state([expr {$ox + $i * $site_width}],$oy) open
        set width($oy) $site_width
        set origin($oy) $ox
      }
    }
    # regions, hard blockages and fixed cells take sites out of the count; other cells fill them
    set shut {}
    foreach region [$block getRegions] {
      foreach b [$region getBoundaries] { lappend shut [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]] }
    }
    foreach blockage [$block getBlockages] {
      if {[$blockage getMaxDensity] > 0 || [$blockage isSoft]} continue
      set b [$blockage getBBox]
      lappend shut [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
    }
    set filled {}
    foreach inst [$block getInsts] {
      set b [$inst getBBox]
      if {[$b xMax] <= $wx0 || [$b xMin] >= $wx1 || [$b yMax] <= $wy0 || [$b yMin] >= $wy1} continue
      if {[string match sg13g2_fill_* [[$inst getMaster] getName]] || [string match sg13g2_decap_* [[$inst getMaster] getName]]} continue
      if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
        lappend shut [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
      } elseif {[$inst isPlaced]} {
        lappend filled [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
      }
    }
    foreach {list mark} [list $shut shut $filled used] {
      foreach box $list {
        lassign $box x0 y0 x1 y1
        foreach oy [array names width] {
          if {$oy < $y0 || $oy >= $y1} continue
          set w $width($oy)
          set ox $origin($oy)
          for {set i [expr {($x0 - $ox) / $w}]} {$ox + $i * $w < $x1} {incr i} {
            set key [expr {$ox + $i * $w}],$oy
            if {![info exists state($key)]} continue
            if {$mark eq "shut" || $state($key) eq "open"} { set state($key) $mark }
          }
        }
      }
    }
    set counted 0
    set free 0
    foreach key [array names state] {
      if {$state($key) eq "shut"} continue
      incr counted
      if {$state($key) eq "open"} { incr free }
    }
    dict set result $unit [list $counted $free]
  }
  return $result
}

# Writes the free sites of each window after a stage to FILE; fails where a share is under
# min_share percent.
proc report_memory_room {stage file {min_share 0}} {
  set report [open $file w]
  puts $report "unit\tcounted_sites\tfree_sites\tfree_percent"
  set low {}
  set total_counted 0
  set total_free 0
  dict for {unit sites} [memory_room] {
    lassign $sites counted free
    set share [expr {$counted ? 100.0 * $free / $counted : 0.0}]
    puts $report [format "%s\t%d\t%d\t%.1f" $unit $counted $free $share]
    puts [format "%s: %s window %d of %d counted sites free (%.1f%%)" $stage $unit $free $counted $share]
    if {!$counted || $share < $min_share} {
      lappend low [format "%s %.1f%%" $unit $share]
    }
    incr total_counted $counted
    incr total_free $free
  }
  close $report
  if {[llength $low]} {
    error "$stage: SRAM input windows under $min_share% free: [join $low {, }]"
  }
}
