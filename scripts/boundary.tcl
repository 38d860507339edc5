# run from the project's root; FLOW_DIR names the build folder
set stage_input final
set with_constraints 0
source flow/open.tcl
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
if {[$die dx] <= 0 || [$die dy] <= 0} {
  error "boundary: $flow_dir/final.odb has no die area"
}

proc um {value} {
  global units
  expr {double($value) / $units}
}

# signal pins by edge and layer
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {![llength $boxes]} {
    error "boundary: port [$bterm getName] has no pin"
  }
  foreach box $boxes {
    set layer [[$box getTechLayer] getName]
    if {[$box yMax] == [$die yMax]} {
      lassign {north x} edge axis
    } elseif {[$box yMin] == [$die yMin]} {
      lassign {south x} edge axis
    } elseif {[$box xMin] == [$die xMin]} {
      lassign {west y} edge axis
    } elseif {[$box xMax] == [$die xMax]} {
      lassign {east y} edge axis
    } else {
      error "boundary: pin [$bterm getName] does not touch the die edge"
    }
    if {$axis eq "x"} {
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
      set shape [list [$box dx] [$box dy]]
    } else {
      set centre [expr {([$box yMin] + [$box yMax]) / 2}]
      set shape [list [$box dy] [$box dx]]
    }
    lappend pins($edge,$layer) $centre
    set shapes($edge,$layer,$shape) 1
  }
}
if {![array exists pins]} {
  error "boundary: the block has no signal pins"
}

set lines {}
foreach key [lsort [array names pins]] {
  lassign [split $key ,] edge layer
  set positions [lsort -integer $pins($key)]
  set steps {}
  foreach low [lrange $positions 0 end-1] high [lrange $positions 1 end] {
    dict incr steps [expr {$high - $low}]
  }
  set pitch 0
  set most 0
  dict for {step count} $steps {
    if {$count > $most} { set pitch $step; set most $count }
  }
  set sizes [lsort -unique [lmap name [array names shapes $key,*] { lindex [split $name ,] 2 }]]
  if {[llength $sizes] != 1} {
    error "boundary: pins on the $edge edge on $layer have [llength $sizes] shapes"
  }
  lassign [lindex $sizes 0] width depth
  lappend lines [format "pins %s %s count %d pitch %.2f at %d of %d steps from %.2f to %.2f shape %.2f by %.2f" \
    $edge $layer [llength $positions] [um $pitch] $most [expr {[llength $positions] - 1}] \
    [um [lindex $positions 0]] [um [lindex $positions end]] [um $width] [um $depth]]
}

# supply pins: straps, each with its width, pitch and reach
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "boundary: no supply port $name"
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$box dy] <= [$box dx]} {
        error "boundary: a $name pin on $layer does not run north to south"
      }
      lappend straps($layer) [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box dx] [$box yMin] [$box yMax]]
    }
  }
  if {![array exists straps]} {
    error "boundary: $name has no pin shapes"
  }
  foreach layer [lsort [array names straps]] {
    set sorted [lsort -integer -index 0 $straps($layer)]
    set widths [lsort -unique [lmap strap $sorted { lindex $strap 1 }]]
    set reach [lsort -unique [lmap strap $sorted { lrange $strap 2 3 }]]
    if {[llength $widths] != 1 || [llength $reach] != 1} {
      error "boundary: the $name straps on $layer differ in width or length"
    }
    set centres [lmap strap $sorted { lindex $strap 0 }]
    set pitches [lsort -unique -integer [lmap low [lrange $centres 0 end-1] high [lrange $centres 1 end] { expr {$high - $low} }]]
    if {[llength $pitches] > 1} {
      error "boundary: the $name straps on $layer have pitches [lmap pitch $pitches { um $pitch }]"
    }
    lassign [lindex $reach 0] bottom top
    lappend lines [format "straps %s %s count %d width %.2f pitch %.2f first %.2f last %.2f from %.2f to %.2f" \
      $name $layer [llength $centres] [um [lindex $widths 0]] [um [lindex $pitches 0]] \
      [um [lindex $centres 0]] [um [lindex $centres end]] [um $bottom] [um $top]]
  }
  array unset straps
}

# clearance: the nearest cell or macro to each edge
set nearest [dict create west [$die dx] east [$die dx] south [$die dy] north [$die dy]]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  foreach {edge gap} [list west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
                         south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]] {
    if {$gap < [dict get $nearest $edge]} { dict set nearest $edge $gap }
  }
}
dict for {edge gap} $nearest {
  lappend lines [format "clearance %s %.2f" $edge [um $gap]]
}

set report [open $flow_dir/boundary.txt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
