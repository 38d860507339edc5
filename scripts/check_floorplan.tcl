# run from the project's root; FLOW_DIR names the build folder, CHECK_STAGE the stage (place)
set stage_input [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "place"}]
set with_constraints 0
source flow/open.tcl
source flow/trace.tcl
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set failures {}
proc fail {text} {
  global failures
  lappend failures $text
  puts "FAIL $text"
}
proc microns {value} {
  global units
  expr {$value / double($units)}
}

# utilization: cells without ties, buffers and lockups, plus macros, over the core
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
# spares and their ties are counted apart, since the outline was derived without them
set area 0.0
set spare_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} { lappend macros $inst }
  if {[string match eco_spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    continue
  }
  if {[string match sg13g2_tie* [$master getName]] || [string match sg13g2_buf_* [$master getName]]} continue
  if {[$master getName] eq $lockup_master} continue
  set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {$area / $core_area}]
puts [format "utilization %.1f%% (outline derived at %.1f%%), %.1f%% with the spares' %.0f um2" [expr {100 * $utilization}] \
  [expr {100 * $target_utilization}] [expr {100 * ($area + $spare_area) / $core_area}] $spare_area]
if {$spare_area == 0} {
  fail "the design holds no spare cells"
}
if {$utilization > $target_utilization + 0.01} {
  fail [format "utilization %.1f%% is more than a point over %.1f%%" [expr {100 * $utilization}] [expr {100 * $target_utilization}]]
}
set die [$block getDieArea]
if {abs([microns [$die dx]] - $die_width) > 0.001 || abs([microns [$die dy]] - $die_height) > 0.001} {
  fail [format "die is %.2f x %.2f um, not the frozen %.2f x %.2f um" [microns [$die dx]] [microns [$die dy]] $die_width $die_height]
}
set ratio [expr {double([$die dx]) / [$die dy]}]
if {abs($ratio - $aspect_ratio) > 0.001} {
  fail [format "die is %.4f times as wide as high, not %.2f" $ratio $aspect_ratio]
}

# macros: inside the core, on the grid, apart, firm, pins toward their channel
set grid [expr {round($manufacturing_grid * $units)}]
set expected {
  u_hit_mem0 {north west south}
  u_hit_mem1 {north east south}
  u_hit_mem2 {middle west north}
  u_hit_mem3 {middle east north}
  u_road_list0 {south west north}
  u_road_list1 {south east north}
}
if {[llength $macros] != [dict size $expected]} {
  fail "[llength $macros] macros, not [dict size $expected]"
}
dict for {name place} $expected {
  lassign $place row side facing
  set found [lsearch -all -inline -glob [lmap inst $macros { $inst getName }] "$name.*"]
  if {[llength $found] != 1} {
    fail "no single macro under $name"
    continue
  }
  set inst [$block findInst [lindex $found 0]]
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} { fail "$name is off the manufacturing grid" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name leaves the core"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "$name is not fixed" }
  if {$side eq "west" && [$box xMin] != [$core xMin]} { fail "$name is not flush with the west edge" }
  if {$side eq "east" && [$box xMax] != [$core xMax]} { fail "$name is not flush with the east edge" }
  if {$row eq "north" && [$box yMax] != [$core yMax]} { fail "$name is not flush with the north edge" }
  if {$row eq "south" && [$box yMin] != [$core yMin]} { fail "$name is not flush with the south edge" }
  set low 0
  set high 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    set pin [$iterm getBBox]
    if {[$pin yMin] + [$pin yMax] < [$box yMin] + [$box yMax]} { incr low } else { incr high }
  }
  set faces [expr {$low > $high ? "south" : "north"}]
  if {$faces ne $facing} { fail "$name has its pins facing $faces, not $facing ([$inst getOrient])" }
  if {[$inst getOrient] ni {R0 MX}} { fail "$name is turned [$inst getOrient]" }
  foreach other $macros {
    if {$other eq $inst} continue
    set them [$other getBBox]
    if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
      fail "$name overlaps [$other getName]"
    }
  }
}

# DOUT capture: each read data pin drives one flop's data pin, within reach of the pin
set reach [expr {round($capture_reach * $units)}]
foreach macro $macros {
  foreach iterm [$macro getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set name "[$macro getName]/[[$iterm getMTerm] getName]"
    set loads [lmap load [[$iterm getNet] getITerms] { expr {[$load isInputSignal] ? $load : [continue]} }]
    if {![llength $loads] && ![llength [[$iterm getNet] getBTerms]]} continue
    if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D" || [[[[lindex $loads 0] getInst] getMaster] getName] ni [dict values $scan_twins]} {
      fail "$name drives [join [lmap load $loads { string cat [[$load getInst] getName]/[[$load getMTerm] getName] }] {, }], not the data pin of one flop"
      continue
    }
    set pin [$iterm getBBox]
    set flop [[lindex $loads 0] getBBox]
    set dx [expr {max(0, max([$pin xMin] - [$flop xMax], [$flop xMin] - [$pin xMax]))}]
    set dy [expr {max(0, max([$pin yMin] - [$flop yMax], [$flop yMin] - [$pin yMax]))}]
    if {$dx + $dy > $reach} {
      fail [format "%s is captured %.1f um away, beyond %.1f um" $name [microns [expr {$dx + $dy}]] $capture_reach]
    }
  }
}

# keep-outs: no row and no cell within the halo of a macro
set halo [expr {round($macro_halo * $units)}]
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach row [$block getRows] {
    set area [$row getBBox]
    if {[$area xMin] < $x1 && $x0 < [$area xMax] && [$area yMin] < $y1 && $y0 < [$area yMax]} {
      fail "row [$row getName] lies within the halo of [$macro getName]"
      break
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set cell [$inst getBBox]
    if {[$cell xMin] < $x1 && $x0 < [$cell xMax] && [$cell yMin] < $y1 && $y0 < [$cell yMax]} {
      fail "[$inst getName] lies within the halo of [$macro getName]"
      break
    }
  }
}

# pins: edge, stretch and bit order
proc pin_place {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} { return {} }
  set box [$bterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc edge_of {x y} {
  global die
  if {$y >= [$die yMax] - 1000} { return north }
  if {$y <= [$die yMin] + 1000} { return south }
  if {$x <= [$die xMin] + 1000} { return west }
  if {$x >= [$die xMax] - 1000} { return east }
  return inside
}
proc macro_box {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} { return [$inst getBBox] }
  }
  return ""
}
set north_limits [list [[macro_box u_hit_mem0.*] xMax] [[macro_box u_hit_mem1.*] xMin]]
set south_limits [list [[macro_box u_road_list0.*] xMax] [[macro_box u_road_list1.*] xMin]]
set readout_limits [list [[macro_box u_road_list0.*] yMax] [[macro_box u_hit_mem2.*] yMin]]
set groups [list \
  north $north_limits {hit_valid hit_ready hit_data seed_valid seed_ready seed_data} \
  south $south_limits {seg_valid seg_ready seg_data hsel haddr htrans hwrite hsize hwdata hready hreadyout hresp hrdata hresetn clk rst_n hclk test_mode scan_en scan_in scan_out} \
  west $readout_limits {rdo_in} \
  east $readout_limits {rdo_out}]
set placed_ports 0
foreach {edge limits ports} $groups {
  lassign $limits low high
  foreach port $ports {
    set bits {}
    if {[$block findBTerm $port] ne "NULL"} {
      set bits [list $port]
    } else {
      for {set bit 0} {[$block findBTerm "$port\[$bit\]"] ne "NULL"} {incr bit} { lappend bits "$port\[$bit\]" }
    }
    if {![llength $bits]} {
      fail "port $port is missing"
      continue
    }
    set last ""
    foreach bit $bits {
      incr placed_ports
      lassign [pin_place $bit] x y
      if {$x eq ""} { fail "$bit has no pin"; continue }
      if {[edge_of $x $y] ne $edge} { fail "$bit is on the [edge_of $x $y] edge, not $edge"; continue }
      set along [expr {$edge in {north south} ? $x : $y}]
      if {$along < $low || $along > $high} { fail "$bit lies outside its stretch of the $edge edge" }
      if {$last ne "" && $along <= $last} { fail "$bit is out of bit order" }
      set last $along
    }
  }
}
set signal_ports [lmap bterm [$block getBTerms] { expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : $bterm} }]
if {$placed_ports != [llength $signal_ports]} {
  fail "[llength $signal_ports] signal ports, of which the checks cover $placed_ports"
}

# routing layers: nothing of the block on TopMetal2, supply pins on TopMetal1
set tech [ord::get_db_tech]
set top_layer [lindex [split $signal_layers -] 1]
if {$top_layer ne "TopMetal1"} { fail "signals may route up to $top_layer" }
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {$layer ne "TopMetal1"} { fail "supply pin [$bterm getName] on $layer" }
      } elseif {$layer ni {Metal2 Metal3 Metal4 Metal5}} {
        fail "pin [$bterm getName] on $layer"
      }
    }
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
        fail "supply net [$net getName] uses TopMetal2"
        break
      }
    }
  }
}

# supplies: every supply pin on its net, and each net whole
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [$iterm getSigType]
    if {$kind ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set wanted [expr {$kind eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $wanted} {
      fail "[$inst getName]/[[$iterm getMTerm] getName] is not on $wanted"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} { fail "power grid $net: $message" }
}

# scan: every flop a scan flop, eight chains from scan_in to scan_out, balanced, a lockup at each change of clock
set scan_masters [dict values $scan_twins]
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] in $scan_masters} {
    lappend flops $inst
  } elseif {[$master isSequential] && ![$master isBlock] && [$master getName] ni [list sg13g2_slgcp_1 $lockup_master]} {
    fail "[$inst getName] ([$master getName]) is no scan flop"
  }
}
foreach inst $flops {
  lassign [trace_back [$inst findITerm SCE]] port inversions
  if {$port ne "scan_en" || $inversions % 2} { fail "[$inst getName] has no shift enable from scan_en" }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  lassign [trace_back [$inst findITerm SCE]] port inversions
  if {$port ne "scan_en" || $inversions % 2} { fail "clock gate [$inst getName] has no test enable from scan_en" }
}

# the next cell of a chain: scan data pins, lockup latches and ports behind a net, through buffers and inverter pairs
proc scan_loads {net {inversions 0}} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]] && $inversions % 2 == 0} { lappend found [list port [$bterm getName]] }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      lappend found {*}[scan_loads [[$inst findITerm X] getNet] $inversions]
    } elseif {[string match sg13g2_inv_* $master]} {
      lappend found {*}[scan_loads [[$inst findITerm Y] getNet] [expr {$inversions + 1}]]
    } elseif {$inversions % 2} {
      continue
    } elseif {$pin eq "SCD"} {
      lappend found [list flop $inst]
    } elseif {$master eq $::lockup_master && $pin eq "D"} {
      lappend found [list lockup $inst]
    }
  }
  return $found
}

# the loads of a net through buffers, scan paths left out, as {pin instance}
proc data_loads {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {![string match scan_out* [$bterm getName]]} { lappend found [list port $bterm] }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [[$iterm getMTerm] getName]
    set load [$iterm getInst]
    set master [[$load getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      lappend found {*}[data_loads [[$load findITerm X] getNet]]
    } elseif {$pin ne "SCD" && $master ne $::lockup_master} {
      lappend found [list $pin $load]
    }
  }
  return $found
}

# the flop on the same clock that alone reads a flop's output on its data pin, as a synchronizer's
# next stage does, through any buffers that placement put between them
proc single_data_follower {inst} {
  set loads [data_loads [[$inst findITerm Q] getNet]]
  if {[llength $loads] != 1} { return "" }
  lassign [lindex $loads 0] pin load
  if {$pin ne "D" || [[$load getMaster] getName] ni $::scan_masters} { return "" }
  if {[clock_root $load] ne [clock_root $inst]} { return "" }
  return $load
}

set lengths {}
set spares_chained 0
set lockups_seen 0
set chained 0
for {set index 0} {$index < $scan_chains} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set length 0
  set previous ""
  set crossing 0
  set guard 0
  while {1} {
    set next [scan_loads $net]
    if {[llength $next] != 1} {
      fail "chain $index: [llength $next] scan loads after [expr {$previous eq "" ? "scan_in" : [$previous getName]}]"
      break
    }
    lassign [lindex $next 0] kind object
    if {$kind eq "port"} {
      if {$object ne "scan_out\[$index\]"} { fail "chain $index ends on $object" }
      if {$previous ne "" && [string match eco_spare_* [$previous getName]]} {
        fail "chain $index ends on the spare flop [$previous getName]"
      }
      if {$previous ne "" && [single_data_follower $previous] ne ""} {
        fail "chain $index ends on [$previous getName], a stage that feeds only [[single_data_follower $previous] getName]"
      }
      break
    }
    if {$kind eq "lockup"} {
      set crossing 1
      incr lockups_seen
      if {$previous eq "" || [[[$object findITerm GATE_N] getNet] getName] ne [[[$previous findITerm CLK] getNet] getName]} {
        fail "chain $index: lockup [$object getName] is not clocked with the flop before it"
      }
      set net [[$object findITerm Q] getNet]
      continue
    }
    if {$previous ne ""} {
      set changed [expr {[clock_root $previous] ne [clock_root $object]}]
      if {$changed && !$crossing} { fail "chain $index changes clock at [$object getName] without a lockup latch" }
      if {!$changed && $crossing} { fail "chain $index has a lockup latch before [$object getName] with no change of clock" }
      set follower [single_data_follower $previous]
      if {$follower ne "" && $follower ne $object} {
        fail "chain $index leaves [$previous getName] for [$object getName], not its data follower [$follower getName]"
      }
    }
    if {[info exists in_chain($object)]} {
      fail "chain $index meets [$object getName] twice"
      break
    }
    set in_chain($object) $index
    if {[string match eco_spare_* [$object getName]]} {
      incr spares_chained
      if {[clock_root $object] ne "clk" && $index != 0} {
        fail "spare flop [$object getName] on [clock_root $object] lies in chain $index, not in chain 0"
      }
    }
    set crossing 0
    set previous $object
    incr length
    set net [[$object findITerm Q] getNet]
    if {[incr guard] > [llength $flops]} break
  }
  lappend lengths $length
  incr chained $length
}
set spare_flops [llength [lsearch -all -glob [lmap inst $flops { $inst getName }] eco_spare_*]]
set spare_gates 0
foreach inst [$block getInsts] {
  if {[string match eco_spare_* [$inst getName]] && [[$inst getMaster] getName] eq "sg13g2_slgcp_1"} { incr spare_gates }
}
puts "scan chains: $lengths, $lockups_seen lockup latches, $spares_chained of $spare_flops spare flops chained, $spare_gates spare clock gates"
if {!$spare_flops || $spares_chained != $spare_flops} {
  fail "$spares_chained of $spare_flops spare flops lie in the chains"
}
if {$chained != [llength $flops]} {
  fail "chains hold $chained of [llength $flops] scan flops"
}
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  fail "chains are not balanced within one flop: $lengths"
}

if {[llength $failures]} {
  error "check_floorplan: [llength $failures] failures"
}
puts "check_floorplan: pass"
