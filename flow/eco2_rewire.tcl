# ECO 2 on release 2.2's routed and filled block: a commit with ds = 0 is refused, and STATUS.ready
# reads 0 while the self-test is busy. Spare cells take the new logic and only pins move between
# nets. FLOW_DIR names release 2.2's folder, which is only read; ECO_DIR takes what this stage writes.
set stage_input final
set with_constraints 0
source [file dirname [info script]]/open.tcl
set flow_dir $::env(ECO_DIR)
file mkdir $flow_dir
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set max_reach 200.0

# names as written in the netlist, without the database's escapes of brackets
proc plain {name} {
  string map {\\ ""} $name
}

proc find_inst {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [plain [$inst getName]]]} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != 1} {
    error "eco2: [llength $found] cells match $pattern"
  }
  return [[ord::get_db_block] findInst [lindex $found 0]]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "eco2: net [$net getName] has no driver"
}

proc input_pins {net} {
  lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc is_register {inst} {
  string match sg13g2_*df* [[$inst getMaster] getName]
}

# registers in the fan-in of a net, through at most depth cells of logic
proc fanin_registers {net depth} {
  set found [dict create]
  set seen [dict create]
  set front [list $net]
  for {set level 0} {$level <= $depth && [llength $front]} {incr level} {
    set next {}
    foreach current $front {
      if {![llength [$current getITerms]] || [catch {driver $current} source]} continue
      set inst [$source getInst]
      if {[dict exists $seen [$inst getName]]} continue
      dict set seen [$inst getName] 1
      if {[is_register $inst]} {
        dict set found [plain [$inst getName]] 1
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [$iterm getSigType] eq "SIGNAL"} {
          lappend next [$iterm getNet]
        }
      }
    }
    set front $next
  }
  return [dict keys $found]
}

# true if the net reaches the named port through at most depth cells
proc reaches_port {net port depth} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return 1
    }
  }
  if {$depth == 0} {
    return 0
  }
  foreach load [input_pins $net] {
    set inst [$load getInst]
    if {[is_register $inst]} continue
    set out [output_net $inst]
    if {$out ne "NULL" && [reaches_port $out $port [expr {$depth - 1}]]} {
      return 1
    }
  }
  return 0
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc matches_all {names patterns} {
  foreach pattern $patterns {
    if {[lsearch -glob $names $pattern] < 0} {
      return 0
    }
  }
  return 1
}

# The staging ds register, each bit as its true value and its complement. A register that resets to
# 1 holds its complement, since the scan flops reset only to 0. The other polarity is the output of an
# inverter on the register's output.
proc inverter_behind {net} {
  foreach load [lsort -command {apply {{a b} {string compare [[$a getInst] getName] [[$b getInst] getName]}}} [input_pins $net]] {
    if {[string match sg13g2_inv_* [[[$load getInst] getMaster] getName]]} {
      return [output_net [$load getInst]]
    }
  }
  return ""
}
set nets [dict create]
for {set bit 0} {$bit < 12} {incr bit} {
  set flop [find_inst "u_ahb_slave.staging_ds?$bit?\$*"]
  set held [[$flop findITerm Q] getNet]
  set other [inverter_behind $held]
  if {[string match {*_PN1*} [$flop getName]]} {
    dict set nets n$bit $held
    if {$other ne ""} {
      dict set nets d$bit $other
    }
  } else {
    dict set nets d$bit $held
    if {$other ne ""} {
      dict set nets n$bit $other
    }
  }
}

# The refusal: of the inputs of the cell that forms the error response, the one whose fan-in holds
# the staging window and ds registers and the pending commit.
set error_flop [find_inst {u_ahb_slave.error_second$*}]
set net [[$error_flop findITerm D] getNet]
while {[regexp {sg13g2_(inv|buf)_} [[[[driver $net] getInst] getMaster] getName]]} {
  set net [[[[driver $net] getInst] findITerm A] getNet]
}
set response [[driver $net] getInst]
set refuse ""
foreach iterm [$response getITerms] {
  if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
  set registers [fanin_registers [$iterm getNet] 10]
  if {[matches_all $registers {u_ahb_slave.staging_ds* u_ahb_slave.staging_window* u_config_cdc.request*}]} {
    if {$refuse ne ""} {
      error "eco2: two inputs of [$response getName] look like the refusal"
    }
    set refuse [$iterm getNet]
  }
}
if {$refuse eq ""} {
  error "eco2: no input of [$response getName] carries the refusal"
}
set refuse_driver [driver $refuse]
if {![string match sg13g2_or* [[[$refuse_driver getInst] getMaster] getName]]} {
  error "eco2: the refusal [$refuse getName] comes from [[[$refuse_driver getInst] getMaster] getName], not an OR"
}
puts "eco2: refusal [$refuse getName] from [[$refuse_driver getInst] getName], [llength [input_pins $refuse]] loads"

# STATUS.ready: the load of the ready register that reaches hrdata[1], and the AND of that register
# with the test handshake and state, which is the complement of TEST_STATUS.busy.
set ready_flop [find_inst {u_status_cdc.status_ready$*}]
set ready [[$ready_flop findITerm Q] getNet]
set ready_pin ""
set not_busy ""
set busy_registers {u_status_cdc.status_ready* u_config_cdc.test_request* u_config_cdc.u_sync_test_acknowledge.stage2* u_status_cdc.status_test_state?0?* u_status_cdc.status_test_state?1?*}
foreach load [input_pins $ready] {
  set inst [$load getInst]
  if {[is_register $inst]} continue
  set out [output_net $inst]
  if {$out eq "NULL"} continue
  if {[reaches_port $out "hrdata\[1\]" 6]} {
    if {$ready_pin ne ""} {
      error "eco2: two loads of [$ready getName] reach hrdata\[1\]"
    }
    set ready_pin $load
  }
  set registers [fanin_registers $out 3]
  if {[llength $registers] == [llength $busy_registers] && [matches_all $registers $busy_registers]} {
    if {$not_busy ne ""} {
      error "eco2: two nets look like the complement of busy"
    }
    set not_busy $out
  }
}
if {$ready_pin eq "" || $not_busy eq ""} {
  error "eco2: STATUS.ready's read pin or the complement of busy not found"
}
puts "eco2: STATUS.ready read at [[$ready_pin getInst] getName]/[[$ready_pin getMTerm] getName], not busy on [$not_busy getName]"

# new logic, from spare cells, in three groups of one cluster each
#   merge:  d7 | d10, then NOR with the far bits, NAND with the second group's zero, and the
#           refusal's term OR zero, beside the refusal's OR
#   second: bits 0, 3, 8, 11 and 6 zero
#   far:    bits 1, 2, 4, 5 and 9 any, driven back by a buffer
# dN is bit N and nN its complement. A multiplexer stands in for an AND (S and A0 on one input) or
# an OR (S and A1 on one input), an AND-OR-invert for a NOR (both pins of each leg on one input) or
# a NAND (each leg on both inputs). Each cluster holds one spare of a kind, and near the slave only
# two clusters can give up a kind without leaving a register beyond max_reach of the next, so the
# third group comes from a far cluster and sends back one net.
set new_cells {
  any_pair    nand2 {A n7 B n10}                   Y merge
  pair_zero   nor2  {A d0 B d3}                    Y second
  pair_zero_n inv   {A pair_zero}                  Y second
  pair_any    nand2 {A n8 B n11}                   Y second
  quad_zero   aoi22 {A1 pair_any A2 pair_any B1 pair_zero_n B2 pair_zero_n} Y second
  second_zero mux2  {S quad_zero A0 quad_zero A1 n6} X second
  far_pair    nor2  {A d1 B d2}                    Y far
  far_quad    aoi22 {A1 d4 A2 d4 B1 d5 B2 d5}      Y far
  far_any4    nand2 {A far_pair B far_quad}        Y far
  far_any     mux2  {S far_any4 A0 d9 A1 far_any4} X far
  far_any_b   buf   {A far_any}                    X far
  low_zero    nor2  {A any_pair B far_any_b}       Y merge
  zero_n      aoi22 {A1 second_zero A2 low_zero B1 second_zero B2 low_zero} Y merge
  zero        inv   {A zero_n}                     Y merge
  refuse_term mux2  {S zero A0 refuse_input A1 zero} X merge
}
foreach {name kind inputs output group} $new_cells {
  dict for {pin source} $inputs {
    if {[regexp {^[dn]\d+$} $source] && ![dict exists $nets $source]} {
      error "eco2: no net carries $source"
    }
  }
}

# The zero detect joins the refusal at one input of its OR, so that the refusal's net, which climbs
# to Metal5, keeps its wiring. The input taken is the one whose net reaches no layer above Metal3,
# the lowest top layer first, and whose only load is the OR.
proc top_layer {net} {
  set top 0
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set walk [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $walk begin $wire
  while {[$walk next $shape]} {
    if {[$shape isVia]} continue
    set level [[$shape getTechLayer] getRoutingLevel]
    if {$level > $top} {
      set top $level
    }
  }
  return $top
}
set refuse_pin ""
foreach iterm [lsort -command {apply {{a b} {string compare [[$a getMTerm] getName] [[$b getMTerm] getName]}}} \
    [lmap iterm [[$refuse_driver getInst] getITerms] {expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]}}]] {
  set net [$iterm getNet]
  set level [top_layer $net]
  if {[llength [input_pins $net]] != 1 || $level > 3} continue
  if {$refuse_pin eq "" || $level < $refuse_level} {
    set refuse_pin $iterm
    set refuse_level $level
  }
}
if {$refuse_pin eq ""} {
  error "eco2: no input of the refusal's OR lies below Metal4 with the OR as its only load"
}
dict set nets refuse_input [$refuse_pin getNet]
puts "eco2: the zero detect joins the refusal at [[$refuse_pin getInst] getName]/[[$refuse_pin getMTerm] getName], net [[$refuse_pin getNet] getName]"

# registers, for the reach of the spares left
set registers {}
foreach inst [$block getInsts] {
  if {[string match eco_spare_* [$inst getName]]} continue
  set master [[$inst getMaster] getName]
  if {[dict exists $scan_twins $master] || $master in [dict values $scan_twins]} {
    lappend registers [centre $inst]
  }
}

# spares: free cells of each kind by cluster
set clusters [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^eco_spare_(\d+)_(.+)$} [$inst getName] -> index role]} {
    dict set clusters $index $role $inst
  }
}
set taken [dict create]

proc free_places {kind} {
  global clusters taken
  set places {}
  dict for {index cells} $clusters {
    dict for {role inst} $cells {
      if {[regsub {^inv\d$} $role inv] eq $kind && ![dict exists $taken [$inst getName]]} {
        lappend places [centre $inst]
      }
    }
  }
  return $places
}

# the farthest any register lies from the nearest free spare of a kind, in microns
proc reach {kind} {
  global registers units
  set places [free_places $kind]
  set worst 0
  foreach register $registers {
    lassign $register x y
    set nearest ""
    foreach place $places {
      set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest eq ""} {
      return Inf
    }
    if {$nearest > $worst} {
      set worst $nearest
    }
  }
  expr {$worst / double($units)}
}

# Each new cell takes the nearest free spare of its kind to the pins that it joins, among those
# whose use keeps every register within max_reach of a free spare of that kind.
proc pick_spare {kind target {only ""}} {
  global clusters taken max_reach
  lassign $target x y
  set candidates {}
  dict for {index cells} $clusters {
    if {$only ne "" && $index != $only} continue
    dict for {role inst} $cells {
      if {[regsub {^inv\d$} $role inv] ne $kind || [dict exists $taken [$inst getName]]} continue
      lassign [centre $inst] sx sy
      lappend candidates [list [expr {abs($sx - $x) + abs($sy - $y)}] $index $inst]
    }
  }
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate distance index inst
    dict set taken [$inst getName] 1
    set left [reach $kind]
    if {$left <= $max_reach} {
      return [list $inst $left]
    }
    dict unset taken [$inst getName]
  }
  error "eco2: no free spare $kind keeps the reach within $max_reach um"
}

# the nearest cluster that can give up one spare of each kind at once, within the reach
proc giving_cluster {kinds target} {
  global clusters taken max_reach
  lassign $target x y
  set candidates {}
  dict for {index cells} $clusters {
    lassign [centre [dict get $cells [lindex [dict keys $cells] 0]]] cx cy
    lappend candidates [list [expr {abs($cx - $x) + abs($cy - $y)}] $index]
  }
  foreach candidate [lsort -integer -index 0 $candidates] {
    set index [lindex $candidate 1]
    set trial {}
    foreach kind $kinds {
      foreach {role inst} [dict get $clusters $index] {
        if {[regsub {^inv\d$} $role inv] eq $kind && ![dict exists $taken [$inst getName]] && $inst ni $trial} {
          lappend trial $inst
          break
        }
      }
    }
    if {[llength $trial] != [llength $kinds]} continue
    foreach inst $trial {
      dict set taken [$inst getName] 1
    }
    set fits 1
    foreach kind [lsort -unique $kinds] {
      if {[reach $kind] > $max_reach} {
        set fits 0
      }
    }
    foreach inst $trial {
      dict unset taken [$inst getName]
    }
    if {$fits} {
      return $index
    }
  }
  error "eco2: no cluster gives up $kinds within the reach"
}

# pins that a new cell joins: drivers of its inputs and the loads of its output
proc anchor_points {name inputs} {
  global nets placed refuse_driver
  set points {}
  dict for {pin source} $inputs {
    if {[dict exists $placed $source]} {
      lappend points [centre [dict get $placed $source]]
    } elseif {[dict exists $nets $source]} {
      lappend points [centre [[driver [dict get $nets $source]] getInst]]
    }
  }
  if {$name eq "refuse_term"} {
    lappend points [centre [$refuse_driver getInst]]
  }
  return $points
}

set changes {}
set placed [dict create]
set picks {}
# Each group takes the nearest cluster to its target that can give up all the group's kinds at once
# within the reach: the merge group the refusal's OR, the others the registers of their bits. Each
# cell then takes the spare of its kind in its group's cluster.
proc group_target {group} {
  global new_cells nets refuse_driver
  if {$group eq "merge"} {
    return [centre [$refuse_driver getInst]]
  }
  set points {}
  foreach {name kind inputs output other} $new_cells {
    if {$other ne $group} continue
    dict for {pin source} $inputs {
      if {[regexp {^[dn]\d+$} $source]} {
        lappend points [centre [[driver [dict get $nets $source]] getInst]]
      }
    }
  }
  list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}] \
    [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
}
set group_cluster [dict create]
set group_spares [dict create]
foreach group {merge second far} {
  set kinds {}
  foreach {name kind inputs output other} $new_cells {
    if {$other eq $group} {
      lappend kinds $kind
    }
  }
  set cluster [giving_cluster $kinds [group_target $group]]
  dict set group_cluster $group $cluster
  foreach {name kind inputs output other} $new_cells {
    if {$other ne $group} continue
    dict set group_spares $name [pick_spare $kind [group_target $group] $cluster]
  }
  puts "eco2: $group cells from cluster $cluster"
}

foreach {name kind inputs output group} $new_cells {
  set points [anchor_points $name $inputs]
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  lassign [dict get $group_spares $name] spare left
  dict set placed $name $spare
  lassign [centre $spare] sx sy
  set distance [expr {(abs($sx - $x) + abs($sy - $y)) / double($units)}]
  lappend picks [list $name $kind $spare $sx $sy $distance $left]
  puts [format "eco2: %-12s %-5s %-22s at (%.1f, %.1f), %.1f um from its pins, reach of free %s %.1f um" $name $kind \
    [$spare getName] [expr {double($sx) / $units}] [expr {double($sy) / $units}] $distance $kind $left]

  # output net first, so that later cells can take it as an input
  $spare setDoNotTouch 0
  set net [odb::dbNet_create $block eco2_$name]
  lappend changes "new eco2_$name"
  [$spare findITerm $output] connect $net
  lappend changes "added [$net getName] [$spare getName] $output"
  dict set nets $name $net
}

# the refusal's OR takes the new term in place of the old
set old [$refuse_pin getNet]
$refuse_pin disconnect
lappend changes "removed [$old getName] [[$refuse_pin getInst] getName] [[$refuse_pin getMTerm] getName]"
$refuse_pin connect [dict get $nets refuse_term]
lappend changes "added [[dict get $nets refuse_term] getName] [[$refuse_pin getInst] getName] [[$refuse_pin getMTerm] getName]"

# spare inputs, freed from their ties
foreach {name kind inputs output group} $new_cells {
  set spare [dict get $placed $name]
  dict for {pin source} $inputs {
    set iterm [$spare findITerm $pin]
    set tie [$iterm getNet]
    if {$tie ne "NULL"} {
      $tie setDoNotTouch 0
      $iterm disconnect
      lappend changes "removed [$tie getName] [$spare getName] $pin"
    }
    $iterm connect [dict get $nets $source]
    lappend changes "added [[dict get $nets $source] getName] [$spare getName] $pin"
  }
}

# STATUS.ready's read pin onto the complement of busy
$ready_pin disconnect
lappend changes "removed [$ready getName] [[$ready_pin getInst] getName] [[$ready_pin getMTerm] getName]"
$ready_pin connect $not_busy
lappend changes "added [$not_busy getName] [[$ready_pin getInst] getName] [[$ready_pin getMTerm] getName]"

# every signal pin of a used spare is on a net
foreach {name kind inputs output group} $new_cells {
  foreach iterm [[dict get $placed $name] getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] eq "NULL"} {
      error "eco2: [[dict get $placed $name] getName]/[[$iterm getMTerm] getName] is open"
    }
  }
}
# no net that gained a pin drives more than the library's fanout limit
set max_fanout 8
foreach line $changes {
  if {[lindex $line 0] ne "added"} continue
  set net [$block findNet [lindex $line 1]]
  if {[llength [input_pins $net]] > $max_fanout} {
    error "eco2: [$net getName] drives [llength [input_pins $net]] pins, over $max_fanout"
  }
}
puts "eco2: [dict size $placed] spare cells used, [llength $changes] pin changes"

set channel [open $flow_dir/changes.txt w]
puts $channel [join $changes \n]
close $channel
set channel [open $flow_dir/spares_used.txt w]
foreach pick $picks {
  lassign $pick name kind spare sx sy distance left
  puts $channel [format "%s %s %s %.2f %.2f %.1f %.1f" $name $kind [$spare getName] [expr {double($sx) / $units}] \
    [expr {double($sy) / $units}] $distance $left]
}
close $channel

write_db $flow_dir/rewire.odb
write_def $flow_dir/rewire.def
write_verilog $flow_dir/rewire.v
