set stage_input pdn
set with_constraints 0
source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/trace.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# a first placement, by wire length, to order the chains; buffers from synthesis would only hold it back
remove_buffers
global_placement -density $place_density -random_seed $seed

# scan flops and their clocks
set scan_masters [dict values $scan_twins]
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} continue
  set domain [clock_root $inst]
  if {$domain eq ""} {
    error "chains: [$inst getName] has no clock straight from a port"
  }
  set clock_of($inst) $domain
  lappend flops $inst
}
set main_clock clk

# A flop whose output feeds only the data pin of another flop on its clock (a synchronizer stage, say)
# keeps that flop next in its chain, so that the chain adds no second load to the stage. A gated word
# that feeds only its copy on the other clock stays apart from it, since the chain changes clock only
# at a lockup latch.
foreach inst $flops {
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {[llength $loads] != 1} continue
  set load [lindex $loads 0]
  set follower [$load getInst]
  if {[[$load getMTerm] getName] eq "D" && [info exists clock_of($follower)] && $follower ne $inst
      && $clock_of($follower) eq $clock_of($inst)} {
    set next($inst) $follower
    set has_previous($follower) 1
  }
}
set heads [lmap inst $flops { expr {[info exists has_previous($inst)] ? [continue] : $inst} }]
set units {}
foreach start [concat $heads $flops] {
  if {[info exists used($start)]} continue
  set unit {}
  set inst $start
  while {![info exists used($inst)]} {
    set used($inst) 1
    lappend unit $inst
    if {![info exists next($inst)]} break
    set inst $next($inst)
  }
  lappend units $unit
}

# order: snake through bands from south to north, the other clocks in the middle of the first chain
proc snake_key {inst} {
  global scan_band
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$inst getLocation] x y
  set band [expr {int($y / ($scan_band * $units))}]
  set along [expr {$x / double($units)}]
  expr {$band * 1e6 + ($band % 2 ? 1e6 - $along : $along)}
}
set main_units {}
set other_units {}
foreach unit $units {
  set entry [list [snake_key [lindex $unit 0]] $unit]
  if {$clock_of([lindex $unit 0]) eq $main_clock} { lappend main_units $entry } else { lappend other_units $entry }
}
set main_units [lmap entry [lsort -real -index 0 $main_units] { lindex $entry 1 }]
set other_units [lmap entry [lsort -real -index 0 $other_units] { lindex $entry 1 }]

set total [llength $flops]
set sizes {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend sizes [expr {$total / $scan_chains + ($chain < $total % $scan_chains)}]
}
set other_count [llength [concat {*}$other_units]]
if {$other_count > [lindex $sizes 0] - 2} {
  error "chains: $other_count flops off $main_clock do not fit inside one chain"
}
set offset [expr {([lindex $sizes 0] - $other_count) / 2}]
set count 0
set at 0
while {$count < $offset} {
  incr count [llength [lindex $main_units $at]]
  incr at
}
set queue [concat [lrange $main_units 0 $at-1] $other_units [lrange $main_units $at end]]

# cut into chains of the given sizes; a unit that would overrun a chain waits for the next
set chain_units {}
foreach size $sizes {
  set chain {}
  set length 0
  while {$length < $size} {
    set room [expr {$size - $length}]
    set index -1
    for {set i 0} {$i < [llength $queue]} {incr i} {
      if {[llength [lindex $queue $i]] <= $room} { set index $i; break }
    }
    if {$index < 0} {
      error "chains: no unit fits the last $room places of chain [llength $chain_units]"
    }
    lappend chain [lindex $queue $index]
    incr length [llength [lindex $queue $index]]
    set queue [lreplace $queue $index $index]
  }
  lappend chain_units $chain
}

# The sources of a pin through logic, as {kind object}: scan flops, input ports and macros. Tie
# cells are constants and end the search.
proc sources {iterm} {
  set found {}
  set visited {}
  set pending [list [$iterm getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $visited [$net getId]]} continue
    dict set visited [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { lappend found [list port [$bterm getName]] }
    }
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set inst [$driver getInst]
      set master [$inst getMaster]
      if {[info exists ::clock_of($inst)]} {
        lappend found [list flop $inst]
      } elseif {[$master isBlock]} {
        lappend found [list macro $inst]
      } elseif {![string match sg13g2_tie* [$master getName]]} {
        foreach input [$inst getITerms] {
          if {[$input isInputSignal]} { lappend pending [$input getNet] }
        }
      }
    }
  }
  return $found
}

# the reset port of a flop, empty for a flop whose reset pin is tied off
proc reset_port {inst} {
  if {![info exists ::reset_of($inst)]} {
    set ::reset_of($inst) ""
    foreach source [sources [$inst findITerm RESET_B]] {
      lassign $source kind object
      if {$kind eq "port" && $object in {rst_n hresetn}} { set ::reset_of($inst) $object }
    }
  }
  return $::reset_of($inst)
}

# the enable pins of the clock gates on a flop's clock
proc clock_enables {inst} {
  set enables {}
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    set net [$iterm getNet]
    if {$net eq "NULL"} break
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} break
    set gate [$driver getInst]
    switch -glob [[$gate getMaster] getName] {
      sg13g2_buf_* - sg13g2_inv_* { set iterm [$gate findITerm A] }
      sg13g2_slgcp_1 { lappend enables [$gate findITerm GATE]; set iterm [$gate findITerm CLK] }
      default { break }
    }
  }
  return $enables
}

# synchronizer stages: in a unit, the flop that samples the other clock and every flop after it
foreach unit $units {
  if {[llength $unit] < 2} continue
  set crossed 0
  foreach inst $unit {
    if {!$crossed} {
      foreach source [sources [$inst findITerm D]] {
        lassign $source kind object
        if {$kind eq "flop" && $clock_of($object) ne $clock_of($inst)} { set crossed 1 }
      }
    }
    if {$crossed} { set synchronizer($inst) 1 }
  }
}

# A chain ends on a flop that rst_n resets and whose data and clock enables come, through logic,
# only from other such flops, so that no data flop, memory, synchronizer stage or input port feeds
# the flop behind scan_out. test_mode and scan_en are constant in operation.
proc reset_defined {inst} {
  global clock_of main_clock synchronizer
  if {$clock_of($inst) ne $main_clock || [reset_port $inst] ne "rst_n" || [info exists synchronizer($inst)]} {
    return 0
  }
  foreach pin [concat [list [$inst findITerm D]] [clock_enables $inst]] {
    foreach source [sources $pin] {
      lassign $source kind object
      switch $kind {
        port {
          if {$object ni {test_mode scan_en}} { return 0 }
        }
        macro {
          return 0
        }
        flop {
          if {$clock_of($object) ne $main_clock || [reset_port $object] ne "rst_n" || [info exists synchronizer($object)]} {
            return 0
          }
        }
      }
    }
  }
  return 1
}

# the nearest such unit to the last flop of a chain becomes its end
proc distance {inst other} {
  lassign [$inst getLocation] x y
  lassign [$other getLocation] other_x other_y
  expr {(abs($x - $other_x) + abs($y - $other_y)) / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc usable_unit {unit} {
  foreach inst $unit {
    if {[string match eco_spare_* [$inst getName]] || ![reset_defined $inst]} { return 0 }
  }
  return 1
}

# A chain with no unit to end on takes the nearest one from a chain that has two or more, and gives
# back one of its own clk units of the same size, so that the lengths stay.
for {set index 0} {$index < [llength $chain_units]} {incr index} {
  set chain [lindex $chain_units $index]
  if {[lsearch -exact [lmap unit $chain { usable_unit $unit }] 1] >= 0} continue
  set last [lindex $chain end end]
  set sizes {}
  foreach unit $chain {
    if {$clock_of([lindex $unit 0]) eq $main_clock} { lappend sizes [llength $unit] }
  }
  set best {}
  for {set donor 0} {$donor < [llength $chain_units]} {incr donor} {
    set other [lindex $chain_units $donor]
    set usable [lsearch -all -exact [lmap unit $other { usable_unit $unit }] 1]
    if {$donor == $index || [llength $usable] < 2} continue
    foreach at $usable {
      set unit [lindex $other $at]
      if {[llength $unit] ni $sizes} continue
      set length [distance [lindex $unit 0] $last]
      if {![llength $best] || $length < [lindex $best 0]} { set best [list $length $donor $at] }
    }
  }
  if {![llength $best]} {
    error "chains: chain $index holds no flop to end on, and no other chain can spare one"
  }
  lassign $best length donor at
  set other [lindex $chain_units $donor]
  set given [lindex $other $at]
  set back -1
  for {set mine 0} {$mine < [llength $chain]} {incr mine} {
    set unit [lindex $chain $mine]
    if {[llength $unit] != [llength $given] || $clock_of([lindex $unit 0]) ne $main_clock} continue
    set apart [distance [lindex $unit 0] [lindex $given 0]]
    if {$back < 0 || $apart < $back_apart} {
      set back $mine
      set back_apart $apart
    }
  }
  if {$back < 0} {
    error "chains: chain $index has no unit of [llength $given] flops to give chain $donor"
  }
  lset chain_units $donor [lreplace $other $at $at [lindex $chain $back]]
  lset chain_units $index [lreplace $chain $back $back $given]
  puts [format "chains: chain %d takes %s from chain %d, %.1f um from its last flop" \
    $index [[lindex $given 0] getName] $donor $length]
}

set chains {}
foreach chain $chain_units {
  set last [lindex $chain end end]
  set found -1
  for {set at 0} {$at < [llength $chain]} {incr at} {
    set unit [lindex $chain $at]
    if {[usable_unit $unit] && ($found < 0 || [distance [lindex $unit 0] $last] < $nearest)} {
      set found $at
      set nearest [distance [lindex $unit 0] $last]
    }
  }
  if {$found < 0} {
    error "chains: chain [llength $chains] holds no flop to end on"
  }
  set passed([llength $chains]) [llength [concat {*}[lrange $chain $found+1 end]]]
  set jump([llength $chains]) $nearest
  set chain [concat [lreplace $chain $found $found] [list [lindex $chain $found]]]
  lappend chains [concat {*}$chain]
}

# stitch: scan_in, flops in order with a lockup latch at each change of clock, a buffer to scan_out
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}
proc output_net {inst} {
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_q"]
    [$inst findITerm Q] connect $net
  }
  return $net
}
proc place_beside {inst other} {
  lassign [$other getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# scan outputs lose their tie cells
set released {}
for {set index 0} {$index < $scan_chains} {incr index} {
  set port [$block findBTerm "scan_out\[$index\]"]
  set net [$port getNet]
  $port disconnect
  if {$net ne "NULL" && $net ni $released} { lappend released $net }
}
foreach net $released {
  set iterms [$net getITerms]
  if {[llength [$net getBTerms]] || [llength $iterms] != 1} continue
  set driver [[lindex $iterms 0] getInst]
  if {[string match sg13g2_tie* [[$driver getMaster] getName]]} {
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
}

set lockups 0
set report [open $flow_dir/scan_chains.txt w]
for {set index 0} {$index < $scan_chains} {incr index} {
  set chain [lindex $chains $index]
  foreach end [list [lindex $chain 0] [lindex $chain end]] {
    if {$clock_of($end) ne $main_clock} {
      error "chains: chain $index starts or ends on $clock_of($end)"
    }
  }
  set previous ""
  set feed [port_net "scan_in\[$index\]"]
  foreach inst $chain {
    if {$previous ne "" && $clock_of($inst) ne $clock_of($previous)} {
      set latch [odb::dbInst_create $block [$db findMaster $lockup_master] "scan_lockup_$lockups"]
      set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] "scan_lockup_tie_$lockups"]
      set high [odb::dbNet_create $block "scan_lockup_high_$lockups"]
      set held [odb::dbNet_create $block "scan_lockup_q_$lockups"]
      [$tie findITerm L_HI] connect $high
      [$latch findITerm RESET_B] connect $high
      [$latch findITerm D] connect $feed
      [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm Q] connect $held
      place_beside $latch $previous
      place_beside $tie $previous
      set feed $held
      incr lockups
    }
    [$inst findITerm SCD] connect $feed
    set feed [output_net $inst]
    set previous $inst
  }

  set port [$block findBTerm "scan_out\[$index\]"]
  set taken [$block findNet "scan_out\[$index\]"]
  if {$taken ne "NULL"} {
    $taken rename "scan_out_released_$index"
  }
  set out [odb::dbNet_create $block "scan_out\[$index\]"]
  $port connect $out
  set buffer [odb::dbInst_create $block [$db findMaster $scan_out_buffer] "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $feed
  [$buffer findITerm X] connect $out
  place_beside $buffer [lindex $chain end]

  puts $report "chain $index [llength $chain] [lmap inst $chain { $inst getName }]"
  puts [format "chains: chain %d ends on %s, moved past %d flops, %.1f um from the last flop before the move" \
    $index [[lindex $chain end] getName] $passed($index) $jump($index)]
}
close $report
puts "chains: [lmap chain $chains { llength $chain }] flops, $lockups lockup latches"

write_db $flow_dir/chains.odb
write_def $flow_dir/chains.def
