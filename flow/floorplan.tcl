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
proc make_region {name box members} {
  global db_units
  set block [ord::get_db_block]
  lassign [lmap value $box { expr {round($value * $db_units)} }] x0 y0 x1 y1
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  foreach inst $members { $group addInst $inst }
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
  if {$low > $high} {
    set edge [expr {$core_y0 + floor(([$box yMin] / double($db_units) - $macro_halo - $core_y0) / $row_height) * $row_height}]
    set strip [list $x0 [expr {$edge - $depth}] $x1 $edge]
  } else {
    set edge [expr {$core_y0 + ceil(([$box yMax] / double($db_units) + $macro_halo - $core_y0) / $row_height) * $row_height}]
    set strip [list $x0 $edge $x1 [expr {$edge + $depth}]]
  }
  set unit [lindex [split [$macro getName] .] 0]
  puts [format "capture %s: %d registers in %.2f um before its pins" $unit [llength $flops] $depth]
  make_region capture_$unit $strip $flops
}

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
  make_region readout_$side $box $flops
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

# Gates whose loads all lie in the south units or on their ports join them, pass by pass. Left
# outside, the input muxes of these registers crowd the edge of the region.
set south_ports [concat $segment_pins $ahb_pins]
set added 1
while {$added} {
  set added 0
  foreach inst [$block getInsts] {
    if {[info exists in_south($inst)]} continue
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [string match sg13g2_tie* [$master getName]]} continue
    set loads 0
    set outside 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach bterm [[$iterm getNet] getBTerms] {
        incr loads
        if {[$bterm getName] ni $south_ports} { incr outside }
      }
      foreach load [[$iterm getNet] getITerms] {
        if {![$load isInputSignal]} continue
        incr loads
        if {![info exists in_south([$load getInst])]} { incr outside }
      }
    }
    if {$loads && !$outside} {
      lappend south $inst
      set in_south($inst) 1
      set south_area [expr {$south_area + [$master getWidth] * [$master getHeight] / double($db_units * $db_units)}]
      set added 1
    }
  }
}

# The spare clusters on the grid inside the region, each with a second flop on hclk, take room
# in it too. Their count follows the height, so the two are found in turn.
set south_x0 [expr {$core_x0 + $list_width + $macro_halo}]
set south_x1 [expr {$core_x1 - $list_width - $macro_halo}]
set south_top $core_y0
set south_spares 0
set spare_area 0.0
for {set round 0} {$round < 10} {incr round} {
  set south_height [expr {($south_area + $spare_area) / $south_region_density / ($south_x1 - $south_x0)}]
  set top [expr {$core_y0 + ceil($south_height / $row_height) * $row_height}]
  if {$top == $south_top} break
  set south_top $top
  set south_spares 0
  set spare_area 0.0
  foreach point [spare_grid $south_x0 $core_y0 $south_x1 $south_top] {
    lassign $point column row
    incr south_spares
    set spare_area [expr {$spare_area + [spare_area [spare_gated $column $row] 1]}]
  }
}
if {$south_top > $readout_bottom} {
  error "floorplan: the south region reaches the readout channel"
}
puts [format "south region: %d registers, %d gates and %d spare clusters, %.0f um2, %.1f um high" $south_registers \
  [expr {[llength $south] - $south_registers}] $south_spares [expr {$south_area + $spare_area}] $south_height]
make_region south_units [list $south_x0 $core_y0 $south_x1 $south_top] $south

write_db $flow_dir/floorplan.odb
write_def $flow_dir/floorplan.def
