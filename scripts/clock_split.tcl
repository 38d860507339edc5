# run from the project's root; FLOW_DIR names the build folder and SPLIT_OUT the part of the report to
# write. SPLIT_CORNER=typical splits the trees and their power on sign-off's power run, whose
# parasitics, activity, port constraints, power table and report SPLIT_SPEF, SPLIT_ACTIVITY,
# SPLIT_PORTS, SPLIT_TABLE and SPLIT_REPORT name. SPLIT_CORNER=slow gives the mean clk insertion delay
# on SPLIT_SPEF, named SPLIT_BASIS, against SPLIT_REFERENCE within SPLIT_CHANGE (both in ns).
source flow/settings.tcl
set corner $::env(SPLIT_CORNER)
# Lines reach the report as they are written, so that a session that stops keeps its failures.
set report [open $::env(SPLIT_OUT) w]
fconfigure $report -buffering line

proc input {name} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    error "clock_split: $name names no file"
  }
  return $::env($name)
}

set failures {}
proc fail {text} {
  global failures report
  lappend failures $text
  puts "FAIL $text"
  puts $report "FAIL $text"
}
proc fail_names {names text} {
  set names [lsort -unique $names]
  if {[llength $names]} {
    fail "[llength $names] $text, such as [join [lrange $names 0 2] {, }]"
  }
}

# Parasitics of another layout leave nets in part unannotated, and a file cut short leaves whole nets
# without wire.
proc check_parasitics {spef} {
  with_output_to_variable annotation { report_parasitic_annotation }
  if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] || $partial} {
    error "clock_split: $spef does not fit this layout\n$annotation"
  }
  set clock_nets 0
  set bare {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    incr clock_nets
    set timed [sta::find_net [$net getName]]
    if {$timed eq "NULL" || [$timed wire_capacitance [sta::cmd_scene] max] <= 0} {
      lappend bare [$net getName]
    }
  }
  if {!$clock_nets} {
    error "clock_split: the layout has no clock net"
  }
  if {[llength $bare]} {
    error "clock_split: [llength $bare] clock nets have no wire in $spef, such as [join [lrange $bare 0 2] {, }]"
  }
}

# one corner a session; at typical the SRAM models are those of sign-off's power check, whose clocked
# arcs it turns into combinational ones
if {$corner eq "typical"} {
  set libs [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
  if {![info exists ::env(SPLIT_MACRO_LIBS)] || [llength $::env(SPLIT_MACRO_LIBS)] != [llength $macro_masters]} {
    error "clock_split: SPLIT_MACRO_LIBS must name one model for each of the [llength $macro_masters] SRAMs"
  }
  lappend libs {*}$::env(SPLIT_MACRO_LIBS)
} elseif {$corner eq "slow"} {
  set libs $corner_libs(slow)
} else {
  error "clock_split: unknown corner $corner"
}
foreach lib $libs {
  read_liberty $lib
}
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
  read_lef $kit/sg13g2_sram/lef/$master.lef
}
read_def $flow_dir/final.def
set block [ord::get_db_block]
set spef [input SPLIT_SPEF]

# mean clk insertion delay at slow
# The sinks and the arrival are those of the clock tree report: register, latch and macro clock pins,
# each at the mean of its early and late arrival, which is the arrival without the derates.
if {$corner eq "slow"} {
  set basis $::env(SPLIT_BASIS)
  set reference $::env(SPLIT_REFERENCE)
  set allowed $::env(SPLIT_CHANGE)
  set ::env(SDC_MODE) func
  set ::clock_tree_built 1
  read_sdc $sdc_file
  read_spef $spef
  check_parasitics $spef

  set total 0.0
  set count 0
  foreach pin [all_registers -clock clk -clock_pins] {
    with_output_to_variable text { report_arrival -digits 4 $pin }
    if {![regexp {\^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
      error "clock_split: no rising clock at [get_full_name $pin]"
    }
    set total [expr {$total + ($early + $late) / 2.0}]
    incr count
  }
  if {!$count} {
    error "clock_split: clk reaches no register"
  }
  set mean [expr {$total / $count}]
  set change [expr {$mean - $reference}]
  puts $report [format "clk insertion delay at slow %s: mean %.3f ns over %d sinks, reference %.3f ns, change %+.3f ns (%s)" \
    $basis $mean $count $reference $change $spef]
  # a larger change is no fault of the block, but the chip balances its trees to this mean
  if {abs($change) > $allowed} {
    puts $report [format "NOTE the mean clk insertion delay %s moved %+.3f ns from %.3f ns, more than %.3f ns: the integration notes give it to the chip" $basis $change $reference $allowed]
  }
  close $report
  if {[llength $failures]} {
    error "clock_split: [llength $failures] failures"
  }
  puts "clock_split: pass"
  exit
}

# trees from the clock ports
# Every load on a clock net is a tree cell, a clock gate, a clock pin of a register, latch or macro,
# or an antenna diode. Anything else fails the split, since its power would go unnamed.
proc kind_of {inst} {
  set name [[$inst getMaster] getName]
  if {[regexp {^sg13g2_(buf|inv)_\d+$} $name]} {
    return tree
  }
  if {[regexp {^sg13g2_s?lgcp_\d+$} $name]} {
    return gate
  }
  if {[[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]} {
    return sink
  }
  if {$name eq $::antenna_diode} {
    return diode
  }
  return other
}
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}
set clock_pins {CLK GATE GATE_N A_CLK B_CLK}

# each net once, with its clock, driver and the nearest gate above it
set pending {}
foreach clock {clk hclk} {
  set port [$block findBTerm $clock]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "clock_split: no clock port $clock"
  }
  lappend pending [list [$port getNet] $clock "" ""]
}
set order {}
set gates {}
set sinks {}
set clock_nets {}
array set seen {}
while {[llength $pending]} {
  set pending [lassign $pending item]
  lassign $item net clock driver above
  if {[info exists seen([$net getName])]} {
    error "clock_split: the clock net [$net getName] is reached twice"
  }
  set seen([$net getName]) 1
  lappend clock_nets [list $net $clock $driver]
  if {[llength [$net getBTerms]] > ($driver eq "" ? 1 : 0)} {
    fail "the clock net [$net getName] reaches a port"
  }
  set loads($driver) {sinks 0 tree 0 gates 0}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set name [$inst getName]
    set pin [[$iterm getMTerm] getName]
    switch [kind_of $inst] {
      tree {
        dict incr loads($driver) tree
        set cell($name) [list tree $clock $above $driver]
        lappend order $name
      }
      gate {
        if {$pin ne "CLK"} {
          fail "the clock net [$net getName] reaches $name/$pin"
          continue
        }
        dict incr loads($driver) gates
        set cell($name) [list gate $clock $above $driver]
        lappend gates $name
      }
      sink {
        if {$pin ni $clock_pins} {
          fail "the clock net [$net getName] reaches $name/$pin"
          continue
        }
        dict incr loads($driver) sinks
        lappend sinks [list $name $pin $clock]
        continue
      }
      diode {
        continue
      }
      default {
        fail "the clock net [$net getName] reaches $name/$pin ([[$inst getMaster] getName])"
        continue
      }
    }
    set next [output_net $inst]
    if {$next eq ""} {
      set loads($name) {sinks 0 tree 0 gates 0}
      continue
    }
    lappend pending [list $next $clock $name [expr {[lindex $cell($name) 0] eq "gate" ? $name : $above}]]
  }
}

# A buffer or inverter on a clock net that no port reaches would be left out of every count.
foreach inst [$block getInsts] {
  if {[kind_of $inst] ne "tree" || [info exists cell([$inst getName])]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      fail "the tree cell [$inst getName] is on a clock net that clk and hclk do not reach"
    }
  }
}

# A bin gate is clocked through another gate, its column's.
foreach name $gates {
  set above [lindex $cell($name) 2]
  set bin_gate($name) [expr {$above ne ""}]
}

# sinks and gates below each tree cell, as far as the next gates
foreach name [lreverse $order] {
  set below($name) [dict get $loads($name) sinks]
  set gates_below($name) [dict get $loads($name) gates]
}
foreach name [lreverse $order] {
  set driver [lindex $cell($name) 3]
  if {[info exists below($driver)]} {
    incr below($driver) $below($name)
    incr gates_below($driver) $gates_below($name)
  }
}

# roles, first match
# The tree builder names its cells clkbuf_*, its dummy loads clkload* and its delay cells delaybuf*,
# and the tree stage names the leaves that it adds after small gates *_leaf. Any other name on a clock
# net comes from a later repair. A cell that drives no sink of its own, has no gate below it and at
# most one sink cluster's worth of sinks could have been one leaf, so it is there only to delay its
# branch to the rest of the tree.
set roles {bin_leaves other_leaves upper balancing repair}
array set role_title {
  bin_leaves "leaves of the bin gates"
  other_leaves "other leaves"
  upper "upper levels"
  balancing "balancing cells"
  repair "repair"
}
proc role_of {name} {
  global cell loads below gates_below bin_gate cts_cluster_size
  set above [lindex $cell($name) 2]
  set direct [dict get $loads($name) sinks]
  set fanout [expr {$direct + [dict get $loads($name) tree] + [dict get $loads($name) gates]}]
  if {[regexp {^(clkload|delaybuf)} $name]} {
    return balancing
  }
  if {![regexp {^clkbuf_|_leaf\d*$} $name]} {
    return repair
  }
  if {!$fanout} {
    return balancing
  }
  if {$direct} {
    return [expr {$above ne "" && $bin_gate($above) ? "bin_leaves" : "other_leaves"}]
  }
  if {!$gates_below($name) && $below($name) <= $cts_cluster_size} {
    return balancing
  }
  return upper
}
foreach role $roles {
  foreach clock {clk hclk} {
    set count($role,$clock) 0
  }
}
foreach name $order {
  set cell_role($name) [role_of $name]
  incr count($cell_role($name),[lindex $cell($name) 1])
}

# cell counts
puts $report "clock trees of $flow_dir/final.def, traced from the ports clk and hclk"
puts $report ""
puts $report [format "%-26s %7s %7s %7s" "tree cells" clk hclk total]
set sums {clk 0 hclk 0}
foreach role $roles {
  set total [expr {$count($role,clk) + $count($role,hclk)}]
  puts $report [format "%-26s %7d %7d %7d" $role_title($role) $count($role,clk) $count($role,hclk) $total]
  dict incr sums clk $count($role,clk)
  dict incr sums hclk $count($role,hclk)
}
puts $report [format "%-26s %7d %7d %7d" total [dict get $sums clk] [dict get $sums hclk] [llength $order]]

# what the trees clock
foreach clock {clk hclk} {
  set sink_count($clock) 0
  set gate_count($clock) 0
}
foreach entry $sinks {
  incr sink_count([lindex $entry 2])
}
set bin_gates 0
set spare_gates 0
foreach name $gates {
  incr gate_count([lindex $cell($name) 1])
  incr bin_gates $bin_gate($name)
  incr spare_gates [string match eco_spare_* $name]
}
puts $report [format "%-26s %7d %7d %7d" "clock pins" $sink_count(clk) $sink_count(hclk) [llength $sinks]]
puts $report [format "%-26s %7d %7d %7d" "clock gates" $gate_count(clk) $gate_count(hclk) [llength $gates]]

# the branches of the bin gates
foreach name $gates {
  set branch($name) {leaves 0 balancing 0 flops 0}
}
foreach name $order {
  set above [lindex $cell($name) 2]
  if {$above eq "" || !$bin_gate($above)} continue
  switch $cell_role($name) {
    bin_leaves {
      dict incr branch($above) leaves
      dict incr branch($above) flops [dict get $loads($name) sinks]
    }
    balancing {
      dict incr branch($above) balancing
    }
  }
}
set bin_flops 0
set shapes {}
foreach name $gates {
  if {!$bin_gate($name)} continue
  incr bin_flops [dict get $branch($name) flops]
  dict incr shapes "[dict get $branch($name) flops] [dict get $branch($name) leaves] [dict get $branch($name) balancing]"
}
puts $report ""
puts $report [format "clock gates: %d bin gates, %d spare gates, %d others" $bin_gates $spare_gates \
  [expr {[llength $gates] - $bin_gates - $spare_gates}]]
puts $report "$bin_gates bin gates clock $bin_flops flops; gates by flops, leaves and balancing cells below them:"
foreach shape [lsort -dictionary [dict keys $shapes]] {
  lassign $shape flops leaves balancing
  puts $report [format "  %5d gates with %d flops, %d leaves, %d balancing cells" [dict get $shapes $shape] $flops $leaves $balancing]
}
puts $report ""
puts $report "recognised by the trace, by name first and then by what a cell drives, each tree cell once:"
puts $report "  repair: a name from neither the tree builder (clkbuf_*, clkload*, delaybuf*) nor the tree stage (*_leaf)"
puts $report "  balancing cells: the builder's dummy loads and delay cells (clkload*, delaybuf*), cells that drive"
puts $report "    nothing, and cells that drive no clock pin themselves and have no gate and at most $cts_cluster_size clock"
puts $report "    pins (one sink cluster) below them"
puts $report "  leaves of the bin gates: drive clock pins below a bin gate (a clock gate clocked through another gate)"
puts $report "  other leaves: drive clock pins of registers, latches or macros"
puts $report "  upper levels: drive tree cells or clock gates only"

# power on sign-off's workload
# The session takes what sign-off's power check takes: no clocks, the ports' drivers and loads, and
# the activity of every pin from the workload run on the final netlist, in transitions a second.
set_cmd_units -time ns -capacitance pF -resistance kOhm
read_spef $spef
check_parasitics $spef
source [input SPLIT_PORTS]
set scene [sta::cmd_scene]

# every pin's activity, set as sign-off's power check sets it
namespace eval ::so {}
set activity_file [input SPLIT_ACTIVITY]
source $activity_file
if {![array exists ::so::activity]} {
  error "clock_split: $activity_file holds no activity"
}

# instance and pins of the timer by the database's name, each pin as the activity file names it
proc pins_of {name} {
  set pins {}
  foreach pin [get_pins -of_objects [sta::find_instance $name]] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    lappend pins $pin [string map {\\ {} / .} [get_full_name $pin]]
  }
  return $pins
}
set unset_pins {}
foreach name [concat $order $gates] {
  foreach {pin key} [pins_of $name] {
    if {[lindex [get_property $pin activity] 2] ne "user"} {
      lappend unset_pins $key
    }
  }
}

# the power table
set table_file [input SPLIT_TABLE]
set channel [open $table_file]
if {[gets $channel] ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
  error "clock_split: $table_file does not start with the power table's header"
}
while {[gets $channel line] >= 0} {
  set fields [split $line \t]
  if {[llength $fields] != 6 || [llength [lmap value [lrange $fields 2 5] { expr {[string is double -strict $value] ? 1 : [continue]} }]] != 4} {
    error "clock_split: unparsed line in $table_file: $line"
  }
  set table([lindex $fields 0]) [lrange $fields 2 5]
}
close $channel

# gates and tree cells from the table, less the wire's share of their switching power, which is the
# share of wire in their output net's capacitance
set parts {pins macro_pins gates tree wire}
foreach part $parts {
  foreach clock {clk hclk} {
    set power($part,$clock) 0.0
  }
}
set session 0.0
set tabled 0.0
set worst 0.0
set worst_name none
set untabled {}
foreach role $roles {
  set role_power($role) 0.0
}
foreach name [concat $order $gates] {
  set key [string map {\\ {}} $name]
  if {![info exists table($key)]} {
    lappend untabled $key
    continue
  }
  lassign $table($key) internal switching leakage total
  set instance [sta::find_instance $name]
  set own [lindex [sta::instance_power $instance $scene] 3]
  set session [expr {$session + $own}]
  set tabled [expr {$tabled + $total}]
  if {abs($own - $total) > $worst} {
    set worst [expr {abs($own - $total)}]
    set worst_name $key
  }
  set net [[lindex [get_pins -of_objects $instance -filter "direction == output"] 0] net]
  set wire [$net wire_capacitance $scene max]
  set share [expr {$wire / ($wire + [$net pin_capacitance $scene max])}]
  set clock [lindex $cell($name) 1]
  set part [expr {[lindex $cell($name) 0] eq "gate" ? "gates" : "tree"}]
  set power(wire,$clock) [expr {$power(wire,$clock) + $switching * $share}]
  set power($part,$clock) [expr {$power($part,$clock) + $total - $switching * $share}]
  if {$part eq "tree"} {
    set role_power($cell_role($name)) [expr {$role_power($cell_role($name)) + $total - $switching * $share}]
  }
}

# the sinks' whole internal power, in this session and in the table
foreach entry $sinks {
  lassign $entry name pin clock
  lappend sink_pins($name) [list $pin $clock]
}
set sinks_session 0.0
set sinks_tabled 0.0
foreach name [array names sink_pins] {
  set key [string map {\\ {}} $name]
  if {![info exists table($key)]} {
    lappend untabled $key
    continue
  }
  set sinks_session [expr {$sinks_session + [lindex [sta::instance_power [sta::find_instance $name] $scene] 0]}]
  set sinks_tabled [expr {$sinks_tabled + [lindex $table($key) 0]}]
}

# Clock pins: the internal power of each sink with every other pin of it held still at its duty, which
# leaves the clock pin's own internal power. A macro with two clock pins is taken once for each, in
# rounds, since each change of activity has the timer propagate it over the whole design.
set rounds [tcl::mathfunc::max {*}[lmap name [array names sink_pins] { llength $sink_pins($name) }]]
for {set round 0} {$round < $rounds} {incr round} {
  set taken {}
  foreach name [array names sink_pins] {
    if {[llength $sink_pins($name)] <= $round} continue
    lassign [lindex $sink_pins($name) $round] clock_pin clock
    foreach {pin key} [pins_of $name] {
      if {![info exists ::so::activity($key)]} {
        lappend unset_pins $key
        continue
      }
      lassign $::so::activity($key) rate duty
      sta::set_power_pin_activity $pin [expr {[lindex [split $key .] end] eq $clock_pin ? $rate : 0}] $duty
    }
    lappend taken $name $clock
  }
  foreach {name clock} $taken {
    set internal [lindex [sta::instance_power [sta::find_instance $name] $scene] 0]
    set part [expr {[[[$block findInst $name] getMaster] isBlock] ? "macro_pins" : "pins"}]
    set power($part,$clock) [expr {$power($part,$clock) + $internal}]
  }
}
fail_names $unset_pins "pins have no activity of the workload"
fail_names $untabled "cells of the clock network are not in the power table"

# power by part
puts $report ""
puts $report "clock network power at typical on sign-off's workload, mW"
puts $report ""
puts $report [format "%-36s %9s %9s %9s" part clk hclk total]
set sums {clk 0.0 hclk 0.0}
foreach part $parts title {"clock pins of registers and latches" "clock pins of SRAMs" "clock gates" "tree cells" "wire"} {
  puts $report [format "%-36s %9.3f %9.3f %9.3f" $title [expr {$power($part,clk) * 1e3}] [expr {$power($part,hclk) * 1e3}] \
    [expr {($power($part,clk) + $power($part,hclk)) * 1e3}]]
  dict set sums clk [expr {[dict get $sums clk] + $power($part,clk)}]
  dict set sums hclk [expr {[dict get $sums hclk] + $power($part,hclk)}]
}
puts $report [format "%-36s %9.3f %9.3f %9.3f" total [expr {[dict get $sums clk] * 1e3}] [expr {[dict get $sums hclk] * 1e3}] \
  [expr {([dict get $sums clk] + [dict get $sums hclk]) * 1e3}]]

puts $report ""
puts $report "tree cells by role, without their wire, mW"
foreach role $roles {
  puts $report [format "%-36s %29.3f" $role_title($role) [expr {$role_power($role) * 1e3}]]
}

# the nets from the ports, which no cell of the block drives, so that the table holds no power of theirs
set port_wire 0.0
foreach entry $clock_nets {
  lassign $entry net clock driver
  if {$driver eq ""} {
    set port_wire [expr {$port_wire + [[sta::find_net [$net getName]] wire_capacitance $scene max]}]
  }
}
puts $report ""
puts $report "clock pins: the sinks' internal power with every pin but the clock pin held still at its duty"
puts $report "clock gates, tree cells: their power in sign-off's table less the wire's part of their switching power"
puts $report "wire: the drivers' switching power in the table times the share of wire in their nets' capacitance"
puts $report [format "not counted: the wires from the ports clk and hclk to the first tree cells (%.1f fF)" [expr {$port_wire * 1e15}]]
puts $report "activity: $activity_file"
puts $report "parasitics: $spef"
puts $report "power table: $table_file"

# the table's gates and tree cells against this session and against sign-off's clock group, which
# holds the cells whose outputs carry a clock
set report_text [read [set channel [open [input SPLIT_REPORT]]]]
close $channel
if {![regexp {"clock_power_mw":\s*([-+0-9.eE]+)} $report_text -> clock_group]} {
  error "clock_split: no clock_power_mw in $::env(SPLIT_REPORT)"
}
puts $report [format "gates and tree cells: %.3f mW in the table, %.3f mW in this session, sign-off's clock power %.3f mW" \
  [expr {$tabled * 1e3}] [expr {$session * 1e3}] $clock_group]
puts $report [format "internal power of the registers, latches and macros: %.3f mW in the table, %.3f mW in this session" \
  [expr {$sinks_tabled * 1e3}] [expr {$sinks_session * 1e3}]]
puts $report [format "largest difference of one cell from the table: %.3f uW (%s)" [expr {$worst * 1e6}] $worst_name]
if {abs($session - $tabled) > 1e-4 * $tabled} {
  fail [format "this session gives the gates and tree cells %.3f mW, the table %.3f mW" [expr {$session * 1e3}] [expr {$tabled * 1e3}]]
}
if {abs($sinks_session - $sinks_tabled) > 1e-4 * $sinks_tabled} {
  fail [format "this session gives the sinks %.3f mW of internal power, the table %.3f mW" [expr {$sinks_session * 1e3}] [expr {$sinks_tabled * 1e3}]]
}
if {abs($tabled * 1e3 - $clock_group) > 1e-4 * $clock_group} {
  fail [format "the table gives the gates and tree cells %.3f mW, sign-off's clock power is %.3f mW" [expr {$tabled * 1e3}] $clock_group]
}

close $report
if {[llength $failures]} {
  error "clock_split: [llength $failures] failures"
}
puts "clock_split: pass"
