# run from the project's root after read_abstract.tcl, with the same ABSTRACT_WORK and VIEWS_DIR
source flow/settings.tcl

if {![info exists ::env(ABSTRACT_WORK)]} {
  error "check_abstract: ABSTRACT_WORK is not set"
}
set work $::env(ABSTRACT_WORK)
set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/views"}]
set abstract [expr {[info exists ::env(ABSTRACT_LEF)] ? $::env(ABSTRACT_LEF) : "$views_dir/$top.lef"}]
set pin_order [expr {[info exists ::env(PIN_ORDER)] ? $::env(PIN_ORDER) : "$views_dir/$top.pins"}]
set chip_layer TopMetal2

proc microns {value} {
  format %.3f [expr {double($value) / $::units}]
}
proc box_text {box} {
  join [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { microns $value }]
}

# the routed DEF with the technology that wrote it
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
  read_lef $kit/sg13g2_sram/lef/$master.lef
}
read_def $flow_dir/final.def
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]

set facts [list "size [microns [$die dx]] [microns [$die dy]]" "origin [microns [$die xMin]] [microns [$die yMin]]"]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  lappend facts "pin $name [$bterm getIoType] [$bterm getSigType]"
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend facts "shape $name [[$box getTechLayer] getName] [box_text $box]"
    }
  }
}

# extent of the design on each routing layer: wires, supply wires and the cells' own shapes
set extent {}
proc occupy {layer x0 y0 x1 y1} {
  if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
    return
  }
  set name [$layer getName]
  if {[dict exists $::extent $name]} {
    lassign [dict get $::extent $name] a0 b0 a1 b1
    set x0 [expr {min($x0, $a0)}]
    set y0 [expr {min($y0, $b0)}]
    set x1 [expr {max($x1, $a1)}]
    set y1 [expr {max($y1, $b1)}]
  }
  dict set ::extent $name [list $x0 $y0 $x1 $y1]
}
proc occupy_via {via x y} {
  foreach box [$via getBoxes] {
    occupy [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
  }
}

foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set x 0
  set y 0
  while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$step == $odb::dbWireDecoder_POINT || $step == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint] x y
      occupy [$decoder getLayer] $x $y $x $y
    } elseif {$step == $odb::dbWireDecoder_TECH_VIA} {
      occupy_via [$decoder getTechVia] $x $y
    } elseif {$step == $odb::dbWireDecoder_VIA} {
      occupy_via [$decoder getVia] $x $y
    } elseif {$step == $odb::dbWireDecoder_RECT} {
      lassign [$decoder getRect] x0 y0 x1 y1
      occupy [$decoder getLayer] [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        foreach cut [$box getViaBoxes] {
          occupy [$cut getTechLayer] [$cut xMin] [$cut yMin] [$cut xMax] [$cut yMax]
        }
      } else {
        occupy [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
}
set master_layers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![dict exists $master_layers [$master getName]]} {
    set layers {}
    foreach box [$master getObstructions] {
      lappend layers [$box getTechLayer]
    }
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend layers [$box getTechLayer]
        }
      }
    }
    dict set master_layers [$master getName] [lsort -unique $layers]
  }
  set bounds [$inst getBBox]
  foreach layer [dict get $master_layers [$master getName]] {
    occupy $layer [$bounds xMin] [$bounds yMin] [$bounds xMax] [$bounds yMax]
  }
}

# compare
set file [open $work/abstract.txt]
set abstract_facts [split [string trim [read $file]] \n]
close $file
set faults {}

proc facts_of {kind facts} {
  lsort [lsearch -all -inline -glob $facts "$kind *"]
}
foreach kind {size origin pin shape} {
  set from_def [facts_of $kind $facts]
  set from_lef [facts_of $kind $abstract_facts]
  if {![llength $from_def]} {
    lappend faults "the DEF gives no $kind"
  }
  foreach fact $from_def {
    if {$fact ni $from_lef} {
      lappend faults "not in the abstract: $fact"
    }
  }
  foreach fact $from_lef {
    if {$fact ni $from_def} {
      lappend faults "not in the DEF: $fact"
    }
  }
}

# y intervals of the rectangles that span each x slab must cover the box
proc covered {rects x0 y0 x1 y1} {
  set xs [list $x0 $x1]
  foreach rect $rects {
    lassign $rect a0 b0 a1 b1
    if {$a0 <= $x0 && $b0 <= $y0 && $a1 >= $x1 && $b1 >= $y1} {
      return 1
    }
    foreach x [list $a0 $a1] {
      if {$x > $x0 && $x < $x1} {
        lappend xs $x
      }
    }
  }
  set xs [lsort -real -unique $xs]
  foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
    set spans {}
    foreach rect $rects {
      lassign $rect a0 b0 a1 b1
      if {$a0 <= $left && $a1 >= $right} {
        lappend spans [list $b0 $b1]
      }
    }
    set reach $y0
    foreach span [lsort -real -index 0 $spans] {
      lassign $span b0 b1
      if {$b0 > $reach} {
        break
      }
      set reach [expr {max($reach, $b1)}]
    }
    if {$reach < $y1} {
      return 0
    }
  }
  return 1
}

set blocked {}
foreach fact $abstract_facts {
  if {[lindex $fact 0] eq "obs"} {
    lassign $fact - layer type x0 y0 x1 y1
    if {$type eq "ROUTING"} {
      dict lappend blocked $layer [list $x0 $y0 $x1 $y1]
    }
  } elseif {[lindex $fact 0] eq "shape"} {
    lassign $fact - pin layer x0 y0 x1 y1
    dict lappend pin_shapes $layer [list $x0 $y0 $x1 $y1]
  }
}
set used_layers [lsort [dict keys $extent]]
set blocked_layers [lsort [dict keys $blocked]]
if {$used_layers ne $blocked_layers} {
  lappend faults "the DEF uses the routing layers {$used_layers}, and the abstract blocks {$blocked_layers}"
}
dict for {layer bounds} $extent {
  if {![dict exists $blocked $layer]} {
    continue
  }
  set rects [dict get $blocked $layer]
  if {[dict exists $pin_shapes $layer]} {
    lappend rects {*}[dict get $pin_shapes $layer]
  }
  lassign [lmap value $bounds { microns $value }] x0 y0 x1 y1
  if {![covered $rects $x0 $y0 $x1 $y1]} {
    lappend faults "on $layer the abstract leaves part of the DEF's shapes ($x0 $y0 $x1 $y1) open"
  }
}
foreach fact $abstract_facts {
  if {[lindex $fact 0] in {obs shape} && $chip_layer in $fact} {
    lappend faults "a shape of the abstract is on $chip_layer: $fact"
  }
}

# pin order: every signal pin shape once, on its edge, in order along it
set expected {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      set edge [expr {[$box yMax] >= [$die yMax] ? "north" : [$box yMin] <= [$die yMin] ? "south" : [$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east" : "inside"}]
      lappend expected [join [list $edge [$bterm getName] [[$box getTechLayer] getName] $x $y] ,]
    }
  }
}
set file [open $pin_order]
set rows [lsearch -all -inline -not -glob [split [string trim [read $file]] \n] "#*"]
close $file
if {[lindex $rows 0] ne "edge,pin,layer,x_um,y_um"} {
  lappend faults "$pin_order begins with [lindex $rows 0]"
}
set rows [lrange $rows 1 end]
if {[lsort $rows] ne [lsort $expected]} {
  set missing {}
  foreach row $expected {
    if {$row ni $rows} {
      lappend missing $row
    }
  }
  set extra {}
  foreach row $rows {
    if {$row ni $expected} {
      lappend extra $row
    }
  }
  lappend faults "the pin order differs from the DEF: [llength $missing] rows missing ([lrange $missing 0 2]), [llength $extra] not in the DEF ([lrange $extra 0 2])"
}
set last {}
foreach row $rows {
  lassign [split $row ,] edge name layer x y
  set position [expr {$edge in {north south} ? $x : $y}]
  if {[dict exists $last $edge] && $position < [dict get $last $edge]} {
    lappend faults "the pin order is out of order on the $edge edge at $name"
  }
  dict set last $edge $position
}

set pins [llength [facts_of pin $facts]]
set shapes [llength [facts_of shape $facts]]
puts "check_abstract: [lindex [facts_of size $facts] 0] um, $pins pins with $shapes shapes, routing layers blocked: $blocked_layers"
puts "check_abstract: [llength $rows] rows in the pin order"
dict for {layer bounds} $extent {
  puts "check_abstract: the DEF's shapes on $layer span [lmap value $bounds { microns $value }]"
}
if {[llength $faults]} {
  foreach fault [lrange $faults 0 19] {
    puts "check_abstract: $fault"
  }
  error "check_abstract: [llength $faults] differences from $flow_dir/final.def"
}
puts "check_abstract: the abstract and the pin order agree with the DEF"
