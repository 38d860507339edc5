# ECO 1 on release 1.2's routed block: k < 3 in place of k < 2 in three places, built from spare
# cells and joined in the metal layers. FLOW_DIR names release 1.2's folder, which is only read;
# ECO_DIR takes what this stage writes.
set stage_input final
source [file dirname [info script]]/open.tcl
set release_dir $flow_dir
set flow_dir $::env(ECO_DIR)
file mkdir $flow_dir
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "eco1: no net $name"
  }
  return $net
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "eco1: net [$net getName] has no driver"
}

proc input_pins {net} {
  lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "eco1: [$inst getName] drives nothing"
}

proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [[$iterm getNet] getName]
    }
  }
  return [lsort $nets]
}

# true if the net reaches the D pin of the register whose output net is named, through at most
# depth cells of logic
proc reaches {net register depth} {
  foreach load [input_pins $net] {
    set inst [$load getInst]
    if {[[$load getMTerm] getName] eq "D"} {
      if {[[$inst findITerm Q] getNet] eq [find_net $register]} {
        return 1
      }
      continue
    }
    if {$depth > 0 && ![string match *df* [[$inst getMaster] getName]]} {
      if {[reaches [output_net $inst] $register [expr {$depth - 1}]]} {
        return 1
      }
    }
  }
  return 0
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# the road's exponent, bits 19:16 of the seed word held in coarse_scan
foreach bit {0 1 2 3} {
  set k$bit [find_net "u_coarse_scan.seed_word\[[expr {16 + $bit}]\]"]
}

# cut points
# Synthesis built k >= 2 once, as an OR of bits 3:1, and used it in four places. Three take the
# new rule: the loaded bit 0 of pass_exponent, bad_k and the BAD_SEEDS count. The fourth, bit 1 of
# the exponent, is the same for both rules and keeps it.
set old_term ""
foreach load [input_pins $k3] {
  set inst [$load getInst]
  if {[input_nets $inst] eq [lsort [list [$k1 getName] [$k2 getName] [$k3 getName]]]} {
    set old_term [output_net $inst]
  }
}
if {$old_term eq ""} {
  error "eco1: no cell forms k >= 2 from bits 3:1 of the exponent"
}
puts "eco1: k >= 2 is [$old_term getName], from [[[driver $old_term] getInst] getName]"

set exponent_load ""
set exponent_leg ""
set bad_k_pin ""
set count_pin ""
set kept 0
foreach load [input_pins $old_term] {
  set inst [$load getInst]
  set out [output_net $inst]
  if {[lsearch -exact [input_nets $inst] [$k0 getName]] >= 0 && [reaches $out "u_pass_control.pass_exponent\[0\]" 3]} {
    set exponent_load $inst
  } elseif {[reaches $out "u_pass_control.bad_k" 0]} {
    set bad_k_pin $load
  } elseif {[reaches $out "u_status_cdc.bad_seed_count\[0\]" 1]} {
    set count_pin $load
  } elseif {[reaches $out "u_pass_control.pass_exponent\[1\]" 4]} {
    incr kept
  } else {
    error "eco1: [$inst getName] takes k >= 2 for an unknown use"
  }
}
foreach {name value} [list "bit 0 load" $exponent_load "bad_k" $bad_k_pin "count" $count_pin "bit 1" $kept] {
  if {$value eq "" || $value eq "0"} {
    error "eco1: no use of k >= 2 found for $name"
  }
}

# The load leg of bit 0 is a NAND of road_ready, k[0] and k >= 2, into the gate that selects it
# over the count-down leg. The new leg replaces that NAND's output, and the NAND stays, driving
# nothing.
set exponent_pins [input_pins [output_net $exponent_load]]
if {[llength $exponent_pins] != 1} {
  error "eco1: the bit 0 load leg has [llength $exponent_pins] loads"
}
set exponent_pin [lindex $exponent_pins 0]
set road_ready ""
foreach name [input_nets $exponent_load] {
  if {$name ni [list [$k0 getName] [$old_term getName]]} {
    set road_ready [find_net $name]
  }
}
puts "eco1: bit 0 load leg [$exponent_load getName] into [[$exponent_pin getInst] getName]/[[$exponent_pin getMTerm] getName], road_ready [$road_ready getName]"
puts "eco1: bad_k takes k >= 2 at [[$bad_k_pin getInst] getName]/[[$bad_k_pin getMTerm] getName]"
puts "eco1: the count takes k >= 2 at [[$count_pin getInst] getName]/[[$count_pin getMTerm] getName]"

# new logic
#   high_zero      = NOR(k[3], k[2])
#   high_any       = NOT high_zero
#   k_at_least_3   = k[0] ? k >= 2 : high_any
#   load_bit_0_n   = NOT(road_ready AND (k[0] OR high_zero)), the new load leg
# Bit 0 loads k[0] OR k < 3, which equals k[0] OR high_zero.
set new_cells {
  high_zero    nor2  {A k3 B k2}                                   Y
  high_any     inv   {A high_zero}                                 Y
  k_at_least_3 mux2  {S k0 A0 high_any A1 old_term}                X
  load_bit_0_n aoi22 {A1 road_ready A2 k0 B1 road_ready B2 high_zero} Y
}
set nets [dict create k0 $k0 k2 $k2 k3 $k3 old_term $old_term road_ready $road_ready]
set loads [dict create k_at_least_3 [list $bad_k_pin $count_pin] load_bit_0_n [list $exponent_pin]]

# spares: free cells of each kind by cluster
set clusters [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^eco_spare_(\d+)_(.+)$} [$inst getName] -> index role]} {
    dict set clusters $index $role $inst
  }
}
proc cluster_centre {cells} {
  set x 0
  set y 0
  dict for {role inst} $cells {
    lassign [centre $inst] cx cy
    incr x $cx
    incr y $cy
  }
  list [expr {$x / [dict size $cells]}] [expr {$y / [dict size $cells]}]
}
set centres [dict create]
dict for {index cells} $clusters {
  dict set centres $index [cluster_centre $cells]
}

# Two clusters are neighbours when their centres lie within one and a half grid pitches in
# both directions, so that diagonal neighbours count too.
set neighbour_reach [expr {1.5 * $spare_pitch * $units}]
proc neighbours {a b} {
  global centres neighbour_reach
  lassign [dict get $centres $a] ax ay
  lassign [dict get $centres $b] bx by
  expr {$a != $b && abs($ax - $bx) <= $neighbour_reach && abs($ay - $by) <= $neighbour_reach}
}

# Each new cell takes the nearest free spare of its kind to the pins that it joins on existing
# cells. No cluster gives up a kind that a neighbouring cluster has already given up.
set lost [dict create]
set taken [dict create]
proc pick_spare {kind target} {
  global clusters lost taken
  lassign $target x y
  set best ""
  dict for {index cells} $clusters {
    dict for {role inst} $cells {
      if {[regsub {^inv\d$} $role inv] ne $kind || [dict exists $taken [$inst getName]]} continue
      set blocked 0
      dict for {other kinds} $lost {
        if {[lsearch -exact $kinds $kind] >= 0 && [neighbours $index $other]} {
          set blocked 1
        }
      }
      if {$blocked} continue
      lassign [centre $inst] sx sy
      set distance [expr {abs($sx - $x) + abs($sy - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $index $inst]
      }
    }
  }
  if {$best eq ""} {
    error "eco1: no free spare $kind"
  }
  lassign $best distance index inst
  dict set taken [$inst getName] 1
  dict lappend lost $index $kind
  return $inst
}

set placed [dict create]
foreach {name kind inputs output} $new_cells {
  set points {}
  dict for {pin source} $inputs {
    if {[dict exists $nets $source]} {
      lappend points [centre [[driver [dict get $nets $source]] getInst]]
    } elseif {[dict exists $placed $source]} {
      lappend points [centre [dict get $placed $source]]
    }
  }
  if {[dict exists $loads $name]} {
    foreach load [dict get $loads $name] {
      lappend points [centre [$load getInst]]
    }
  }
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  set spare [pick_spare $kind [list $x $y]]
  dict set placed $name $spare
  lassign [centre $spare] sx sy
  puts [format "eco1: %-13s %-5s %s at (%.1f, %.1f), %.1f um from its pins" $name $kind [$spare getName] \
    [expr {double($sx) / $units}] [expr {double($sy) / $units}] [expr {(abs($sx - $x) + abs($sy - $y)) / double($units)}]]

  # output net first, so that later cells can take it as an input
  $spare setDoNotTouch 0
  set net [odb::dbNet_create $block eco1_$name]
  if {$net eq "NULL"} {
    error "eco1: net eco1_$name exists already"
  }
  [$spare findITerm $output] connect $net
  dict set nets $name $net
}

# inputs, freed from their ties
set touched [dict create]
foreach {name kind inputs output} $new_cells {
  set spare [dict get $placed $name]
  dict for {pin source} $inputs {
    set iterm [$spare findITerm $pin]
    set tie [$iterm getNet]
    if {$tie ne "NULL"} {
      $tie setDoNotTouch 0
      dict set touched [$tie getName] 1
      $iterm disconnect
    }
    $iterm connect [dict get $nets $source]
    dict set touched [[dict get $nets $source] getName] 1
  }
  dict set touched eco1_$name 1
}

# cut points
foreach {name pins} $loads {
  foreach iterm $pins {
    set old [$iterm getNet]
    dict set touched [$old getName] 1
    $iterm disconnect
    $iterm connect [dict get $nets $name]
  }
}
puts "eco1: [dict size $placed] spare cells used, [dict size $touched] nets changed"

# every spare left unconnected on any signal input is a fault of this script
foreach {name kind inputs output} $new_cells {
  foreach iterm [[dict get $placed $name] getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] eq "NULL"} {
      error "eco1: [[dict get $placed $name] getName]/[[$iterm getMTerm] getName] is open"
    }
  }
}

set channel [open $flow_dir/rewired_nets.txt w]
puts $channel [join [lsort [dict keys $touched]] \n]
close $channel
set channel [open $flow_dir/spares_used.txt w]
foreach {name kind inputs output} $new_cells {
  set spare [dict get $placed $name]
  lassign [centre $spare] sx sy
  puts $channel [format "%s %s %s %.2f %.2f" $name $kind [$spare getName] [expr {double($sx) / $units}] [expr {double($sy) / $units}]]
}
close $channel

write_db $flow_dir/rewire.odb
write_verilog $flow_dir/rewire.v
