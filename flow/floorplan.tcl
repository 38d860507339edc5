set stage_input netlist
source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/trace.tcl
source [file dirname [info script]]/spare_cluster.tcl
set block [ord::get_db_block]
set db_units [$block getDbUnitsPerMicron]

# cell and macro area, with every flop counted as its scan twin; ties and buffers come back in repair
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($db_units * $db_units)}]
    continue
  }
  if {[string match sg13g2_tie* $name] || [string match sg13g2_buf_* $name]} continue
  if {[dict exists $scan_twins $name]} {
    set master [[ord::get_db] findMaster [dict get $scan_twins $name]]
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($db_units * $db_units)}]
}

# outline
# The outline was derived at RTL freeze from the 12-column netlist at the target utilization and
# is frozen since, so the die and core are fixed figures here. The starting utilization of this
# netlist is reported against the same core.
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $site]
  if {$found ne "NULL"} { set site_master $found }
}
set site_width [expr {[$site_master getWidth] / double($db_units)}]
set row_height [expr {[$site_master getHeight] / double($db_units)}]
set core_width [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]
if {abs($core_width / $site_width - round($core_width / $site_width)) > 1e-6
    || abs($core_height / $row_height - round($core_height / $row_height)) > 1e-6} {
  error "floorplan: the core $core_width x $core_height um is off the site grid"
}
set start_utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "outline: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um, starting utilization %.2f%% (derived at %.0f%%)" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height $start_utilization [expr {100 * $target_utilization}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$core_width + 2 * $core_margin}] [expr {$core_height + 2 * $core_margin}]] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($db_units)}]
set core_y0 [expr {[$core yMin] / double($db_units)}]
set core_x1 [expr {[$core xMax] / double($db_units)}]
set core_y1 [expr {[$core yMax] / double($db_units)}]

# tracks
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_x_pitch -y_offset 0 -y_pitch $track_y_pitch
}
make_tracks TopMetal1
make_tracks TopMetal2

# macros by name, turned so that their pins face the channel beside them
proc snap {value} {
  global manufacturing_grid
  expr {round($value / $manufacturing_grid) * $manufacturing_grid}
}
proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] macros match $pattern"
  }
  return [lindex $found 0]
}
proc pins_at_bottom {master} {
  set low 0
  set high 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    set box [$mterm getBBox]
    if {[$box yMin] + [$box yMax] < [$master getHeight]} { incr low } else { incr high }
  }
  expr {$low > $high}
}
proc place_facing {pattern x y facing} {
  set inst [find_macro $pattern]
  set master [$inst getMaster]
  set upright [expr {$facing eq "south"}]
  set orientation [expr {[pins_at_bottom $master] == $upright ? "R0" : "MX"}]
  place_macro -macro_name [$inst getName] -location [list [snap $x] [snap $y]] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

set hit_master [[ord::get_db] findMaster [lindex $macro_masters 0]]
set hit_width [expr {[$hit_master getWidth] / double($db_units)}]
set hit_height [expr {[$hit_master getHeight] / double($db_units)}]
set list_master [[ord::get_db] findMaster [lindex $macro_masters 1]]
set list_width [expr {[$list_master getWidth] / double($db_units)}]
set list_height [expr {[$list_master getHeight] / double($db_units)}]

# north hit strip, pins south into the hit channel
set north_y [expr {$core_y1 - $hit_height}]
place_facing *u_hit_mem0* $core_x0 $north_y south
place_facing *u_hit_mem1* [expr {$core_x1 - $hit_width}] $north_y south

# south hit strip, pins north into the hit channel
set south_y [expr {$north_y - $hit_channel - $hit_height}]
place_facing *u_hit_mem2* $core_x0 $south_y north
place_facing *u_hit_mem3* [expr {$core_x1 - $hit_width}] $south_y north

# road list strip, pins north into the bank band
place_facing *u_road_list0* $core_x0 $core_y0 north
place_facing *u_road_list1* [expr {$core_x1 - $list_width}] $core_y0 north

# halos: no rows and no cells
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set halo [expr {round($macro_halo * $db_units)}]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# pins, in bit order, on the edges that face their logic
proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} { lappend bits "$name\[$bit\]" }
  return $bits
}
set north_gap [format "top:%.2f-%.2f" [expr {$core_x0 + $hit_width + $macro_halo}] [expr {$core_x1 - $hit_width - $macro_halo}]]
set south_gap [format "bottom:%.2f-%.2f" [expr {$core_x0 + $list_width + $macro_halo}] [expr {$core_x1 - $list_width - $macro_halo}]]
set readout_top [expr {$south_y - $macro_halo}]
set readout_bottom [expr {$readout_top - $readout_channel}]

set hit_pins [concat hit_valid hit_ready [bus hit_data 32]]
set seed_pins [concat seed_valid seed_ready [bus seed_data 64]]
set segment_pins [concat seg_valid seg_ready [bus seg_data 64]]
set ahb_pins [concat hsel [bus haddr 12] [bus htrans 2] hwrite [bus hsize 3] [bus hwdata 32] hready hreadyout hresp [bus hrdata 32] hresetn]
set clock_pins {clk rst_n hclk}
set test_pins [concat test_mode scan_en [bus scan_in 8] [bus scan_out 8]]

# Release 1.0's pin places stay, since the chip's top level is routed to them.
set pin_places [open [file dirname [info script]]/pins.csv]
set placed 0
foreach line [split [read $pin_places] \n] {
  if {$line eq "" || [string index $line 0] eq "#" || $line eq "edge,pin,layer,x_um,y_um"} continue
  lassign [split $line ,] edge pin layer x y
  if {$edge in {north south}} {
    set size [list $pin_width $pin_length]
  } else {
    set size [list $pin_length $pin_width]
  }
  place_pin -pin_name $pin -layer $layer -location [list $x $y] -pin_size $size
  incr placed
}
close $pin_places
puts "floorplan: $placed pins at the places of release 1.0"

# every port has a place: a pin outside the lists above would float
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "floorplan: port [$bterm getName] has no pin"
  }
}

# regions
proc make_region {name boxes members} {
  global db_units
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    lassign [lmap value $box { expr {round($value * $db_units)} }] x0 y0 x1 y1
    odb::dbBox_create $region $x0 $y0 $x1 $y1
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst $members { $group addInst $inst }
}

# Gates whose loads all lie in a group or on the given ports join it, pass by pass, and are returned.
# With a third argument, only the gates in that array are taken.
proc gather_gates {members_name ports {candidates_name ""}} {
  upvar 1 $members_name members
  if {$candidates_name ne ""} {
    upvar 1 $candidates_name candidates
  }
  set gathered {}
  set added 1
  while {$added} {
    set added 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {[info exists members($inst)]} continue
      if {$candidates_name ne "" && ![info exists candidates($inst)]} continue
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isSequential] || [string match sg13g2_tie* [$master getName]]} continue
      set loads 0
      set outside 0
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach bterm [[$iterm getNet] getBTerms] {
          incr loads
          if {[$bterm getName] ni $ports} { incr outside }
        }
        foreach load [[$iterm getNet] getITerms] {
          if {![$load isInputSignal]} continue
          incr loads
          if {![info exists members([$load getInst])]} { incr outside }
        }
      }
      if {$loads && !$outside} {
        lappend gathered $inst
        set members($inst) 1
        set added 1
      }
    }
  }
  return $gathered
}

# DOUT capture flops in whole rows before the pin edge of their macro, beyond the halo, because
# clock to DOUT leaves the hit memories less than a nanosecond for the wire.
proc dout_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend found {*}[dout_loads [[$inst findITerm X] getNet]]
    } else {
      lappend found $iterm
    }
  }
  return $found
}

# whether a box in um meets a spare cluster of release 1.2
set spare_boxes [spare_boxes]
proc overlaps_spare {box} {
  global spare_boxes
  lassign $box x0 y0 x1 y1
  foreach spare $spare_boxes {
    lassign $spare spare_x0 spare_y0 spare_x1 spare_y1
    if {$x0 < $spare_x1 && $spare_x0 < $x1 && $y0 < $spare_y1 && $spare_y0 < $y1} { return 1 }
  }
  return 0
}

# The gates behind the self-test's registers, up to the next register or macro. Those among them
# that load only one macro form its test multiplexers. Synthesis shares a multiplexer between
# wrappers where both its inputs are alike, and those are left to the placer.
set frontier {}
foreach inst [$block getInsts] {
  if {[string match u_mem_test.* [$inst getName]] && [dict exists $scan_twins [[$inst getMaster] getName]]} {
    lappend frontier $inst
  }
}
while {[llength $frontier]} {
  set next {}
  foreach inst $frontier {
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        set cell [$load getInst]
        if {![$load isInputSignal] || [info exists test_reach($cell)]} continue
        if {[[$cell getMaster] isBlock] || [[$cell getMaster] isSequential]} continue
        set test_reach($cell) 1
        lappend next $cell
      }
    }
  }
  set frontier $next
}

foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set flops {}
  set area 0.0
  set low 0
  set high 0
  set box [$macro getBBox]
  foreach iterm [$macro getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    set pin [$iterm getBBox]
    if {[$pin yMin] + [$pin yMax] < [$box yMin] + [$box yMax]} { incr low } else { incr high }
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [dout_loads [$iterm getNet]] {
      set inst [$load getInst]
      set master [$inst getMaster]
      if {[[$load getMTerm] getName] ne "D" || ![dict exists $scan_twins [$master getName]]} {
        error "floorplan: [$macro getName]/[[$iterm getMTerm] getName] reaches [$inst getName]/[[$load getMTerm] getName], not a capture flop"
      }
      set twin [[ord::get_db] findMaster [dict get $scan_twins [$master getName]]]
      lappend flops $inst
      set area [expr {$area + [$twin getWidth] * [$twin getHeight] / double($db_units * $db_units)}]
    }
  }
  if {![llength $flops]} {
    error "floorplan: [$macro getName] has no capture flops"
  }
  set x0 [expr {[$box xMin] / double($db_units)}]
  set x1 [expr {[$box xMax] / double($db_units)}]
  set depth [expr {ceil($area / $capture_density / ($x1 - $x0) / $row_height) * $row_height}]

  # The outermost DOUT pins lie within half a flop of the macro's ends, so the strip reaches one
  # flop beyond each end that does not meet the core's edge.
  set flop_width [expr {[[[ord::get_db] findMaster [dict get $scan_twins [[[lindex $flops 0] getMaster] getName]]] getWidth] / double($db_units)}]
  set strip_x0 [expr {max($core_x0, $core_x0 + floor(($x0 - $flop_width - $core_x0) / $site_width) * $site_width)}]
  set strip_x1 [expr {min($core_x1, $core_x0 + ceil(($x1 + $flop_width - $core_x0) / $site_width) * $site_width)}]

  # the test multiplexers of this macro alone, and the stretch of its address and enable pins
  array unset own
  set own($macro) 1
  set multiplexers [gather_gates own {} test_reach]
  set mux_area 0.0
  foreach inst $multiplexers {
    set mux_area [expr {$mux_area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / double($db_units * $db_units)}]
  }
  set pin_x0 $x1
  set pin_x1 $x0
  foreach iterm [$macro getITerms] {
    if {![regexp {^[AB]_(ADDR|MEN|WEN|REN)} [[$iterm getMTerm] getName]]} continue
    set pin [$iterm getBBox]
    set pin_x0 [expr {min($pin_x0, [$pin xMin] / double($db_units))}]
    set pin_x1 [expr {max($pin_x1, [$pin xMax] / double($db_units))}]
  }
  set wide [expr {max(0.0, $mux_area / $capture_density / $row_height - ($pin_x1 - $pin_x0))}]
  set pin_x0 [expr {$core_x0 + floor(($pin_x0 - $wide / 2 - $core_x0) / $site_width) * $site_width}]
  set pin_x1 [expr {$core_x0 + ceil(($pin_x1 + $wide / 2 - $core_x0) / $site_width) * $site_width}]

  # The strip stops short of the spare clusters of release 1.2, so that they keep their places, but
  # has at least the row at the pins. The multiplexers take a region of their own in the next rows,
  # in front of the address and enable pins, which lie between the two halves of the DOUT pins.
  if {$low > $high} {
    set edge [expr {$core_y0 + floor(([$box yMin] / double($db_units) - $macro_halo - $core_y0) / $row_height) * $row_height}]
    set away -1
  } else {
    set edge [expr {$core_y0 + ceil(([$box yMax] / double($db_units) + $macro_halo - $core_y0) / $row_height) * $row_height}]
    set away 1
  }
  while {1} {
    set far [expr {$edge + $away * $depth}]
    set strip [list $strip_x0 [expr {min($edge, $far)}] $strip_x1 [expr {max($edge, $far)}]]
    if {$depth <= $row_height || ![overlaps_spare $strip]} break
    set depth [expr {$depth - $row_height}]
  }
  set front_far [expr {$far + $away * $test_rows * $row_height}]
  set front [list $pin_x0 [expr {min($far, $front_far)}] $pin_x1 [expr {max($far, $front_far)}]]

  # the multiplexer row moves along by whole sites, the least that clears every spare cluster
  for {set step 0} {$step <= 400} {incr step} {
    set shift [expr {($step % 2 ? 1 : -1) * (($step + 1) / 2) * $site_width}]
    lassign $front front_x0 front_y0 front_x1 front_y1
    set moved [list [expr {$front_x0 + $shift}] $front_y0 [expr {$front_x1 + $shift}] $front_y1]
    if {![overlaps_spare $moved]} break
  }
  if {[overlaps_spare $moved]} {
    error "floorplan: no place clear of the spare clusters for the test multiplexers of [$macro getName]"
  }
  set front $moved
  set pin_x0 [lindex $front 0]
  set pin_x1 [lindex $front 2]
  set unit [lindex [split [$macro getName] .] 0]
  puts [format "capture %s: %d registers in %.2f um before its pins, %d test multiplexer gates (%.0f um2) within %.0f um of x %.0f" \
    $unit [llength $flops] $depth [llength $multiplexers] $mux_area [expr {($pin_x1 - $pin_x0) / 2}] [expr {($pin_x0 + $pin_x1) / 2}]]
  make_region capture_$unit [list $strip] $flops
  if {[llength $multiplexers]} {
    make_region test_$unit [list $front] $multiplexers
  }
}

# The memory self-test sits in the middle of the hit channel, over the rows between the halos of the
# two hit strips. Its nets run west and east along the channel to the hit memories, and south
# through the gap between the south hit memories and across the bank band to the road lists.
set test_cells {}
set test_area 0.0
foreach inst [$block getInsts] {
  if {![string match u_mem_test.* [$inst getName]]} continue
  set master [$inst getMaster]
  if {[dict exists $scan_twins [$master getName]]} {
    set master [[ord::get_db] findMaster [dict get $scan_twins [$master getName]]]
  }
  lappend test_cells $inst
  set in_test($inst) 1
  set test_area [expr {$test_area + [$master getWidth] * [$master getHeight] / double($db_units * $db_units)}]
}
set test_registers [llength $test_cells]
if {!$test_registers} {
  error "floorplan: no cell of u_mem_test"
}

# Gates whose loads all lie in the self-test and whose inputs all come from it, through any
# buffers, join it. The comparators of the wrappers load it too, but they belong by their capture
# flops.
proc source_of {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} { return "" }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} { return $driver }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}
array set loading [array get in_test]
array set fed [array get in_test]
gather_gates loading {}
set added 1
while {$added} {
  set added 0
  foreach inst [$block getInsts] {
    if {![info exists loading($inst)] || [info exists fed($inst)]} continue
    set inside 1
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set source [source_of [$iterm getNet]]
      if {$source eq "" || !([info exists fed($source)] || [string match sg13g2_tie* [[$source getMaster] getName]])} {
        set inside 0
      }
    }
    if {$inside} {
      set fed($inst) 1
      set master [$inst getMaster]
      lappend test_cells $inst
      set test_area [expr {$test_area + [$master getWidth] * [$master getHeight] / double($db_units * $db_units)}]
      set added 1
    }
  }
}
set test_bottom [expr {$core_y0 + ceil(($south_y + $hit_height + $macro_halo - $core_y0) / $row_height) * $row_height}]
set test_top [expr {$core_y0 + floor(($north_y - $macro_halo - $core_y0) / $row_height) * $row_height}]
set test_width [expr {ceil($test_area / $test_density / ($test_top - $test_bottom) / $site_width) * $site_width}]
set test_x0 [expr {$core_x0 + round(($core_x1 - $core_x0 - $test_width) / 2 / $site_width) * $site_width}]
if {$test_width > $core_x1 - $core_x0 - 2 * ($hit_width + $macro_halo)} {
  error [format "floorplan: the self-test needs %.0f um of the hit channel, wider than the gap between the hit memories" $test_width]
}
puts [format "self-test: %d cells of u_mem_test and %d gates, %.0f um2, %.0f um wide in the hit channel" $test_registers \
  [expr {[llength $test_cells] - $test_registers}] $test_area $test_width]
make_region mem_test [list [list $test_x0 $test_bottom [expr {$test_x0 + $test_width}] $test_top]] $test_cells

# The first stage sits by the west pins and the second by the east pins, so that the long wire
# across the block falls in the full period between the stages and not in a port budget.
foreach stage {stage1 stage2} side {west east} {
  set flops {}
  set area 0.0
  foreach inst [$block getInsts] {
    if {[string match u_readout_pipe.$stage* [$inst getName]] && [dict exists $scan_twins [[$inst getMaster] getName]]} {
      set twin [[ord::get_db] findMaster [dict get $scan_twins [[$inst getMaster] getName]]]
      lappend flops $inst
      set area [expr {$area + [$twin getWidth] * [$twin getHeight] / double($db_units * $db_units)}]
    }
  }
  if {[llength $flops] != 96} {
    error "floorplan: [llength $flops] registers in readout $stage, not 96"
  }
  set width [expr {ceil($area / $readout_density / $readout_channel / $site_width) * $site_width}]
  set box [expr {$side eq "west" ? [list $core_x0 $readout_bottom [expr {$core_x0 + $width}] $readout_top] \
    : [list [expr {$core_x1 - $width}] $readout_bottom $core_x1 $readout_top]}]
  puts [format "readout %s: %d registers, %.0f um wide at the %s edge" $stage [llength $flops] $width $side]
  make_region readout_$side [list $box] $flops
}

# south units: the fabric clock's registers and segment_out, in a region rising from the south gap
set south {}
set south_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![dict exists $scan_twins [$master getName]]} continue
  if {[clock_root $inst] eq "hclk" || [string match u_segment_out.* [$inst getName]]} {
    set twin [[ord::get_db] findMaster [dict get $scan_twins [$master getName]]]
    lappend south $inst
    set in_south($inst) 1
    set south_area [expr {$south_area + [$twin getWidth] * [$twin getHeight] / double($db_units * $db_units)}]
  }
}
set south_registers [llength $south]

# Gates whose loads all lie in the south units or on their ports join them. Left outside, the
# input muxes of these registers crowd the edge of the region.
foreach inst [gather_gates in_south [concat $segment_pins $ahb_pins]] {
  set master [$inst getMaster]
  lappend south $inst
  set south_area [expr {$south_area + [$master getWidth] * [$master getHeight] / double($db_units * $db_units)}]
}

# The spare clusters that hold a second flop on hclk lie inside the region and take room in it too.
set south_x0 [expr {$core_x0 + $list_width + $macro_halo}]
set south_x1 [expr {$core_x1 - $list_width - $macro_halo}]
set south_spares 0
set spare_area 0.0
foreach place [spare_places] {
  lassign $place index x y gated hclk
  if {!$hclk} continue
  incr south_spares
  set spare_area [expr {$spare_area + [spare_area $gated 1]}]
}
set south_height [expr {($south_area + $spare_area) / $south_region_density / ($south_x1 - $south_x0)}]
set south_top [expr {$core_y0 + ceil($south_height / $row_height) * $row_height}]
if {$south_top > $readout_bottom} {
  error "floorplan: the south region reaches the readout channel"
}
puts [format "south region: %d registers, %d gates and %d spare clusters, %.0f um2, %.1f um high" $south_registers \
  [expr {[llength $south] - $south_registers}] $south_spares [expr {$south_area + $spare_area}] $south_height]
make_region south_units [list [list $south_x0 $core_y0 $south_x1 $south_top]] $south

write_db $flow_dir/floorplan.odb
write_def $flow_dir/floorplan.def
