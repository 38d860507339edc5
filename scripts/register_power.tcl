# run from the project's root as openroad -no_splash -exit; REGISTER_LAYOUT names the database of
# sign-off's power run, REGISTER_SPEF, REGISTER_ACTIVITY, REGISTER_PORTS and REGISTER_TABLE its
# typical parasitics, activity, port constraints and per-instance power table, REGISTER_MACRO_LIBS
# its SRAM models and REGISTER_OUT the file to write
source flow/settings.tcl

proc input {name} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    error "register_power: $name names no file"
  }
  return $::env($name)
}

set failures {}
proc fail {text} {
  global failures
  lappend failures $text
  puts "FAIL register_power: $text"
}
proc fail_names {names text} {
  set names [lsort -unique $names]
  if {[llength $names]} {
    fail "[llength $names] $text, such as [join [lrange $names 0 2] {, }]"
  }
}

# libraries as sign-off's power check reads them
set libs [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
if {![info exists ::env(REGISTER_MACRO_LIBS)] || [llength $::env(REGISTER_MACRO_LIBS)] != [llength $macro_masters]} {
  error "register_power: REGISTER_MACRO_LIBS must name one model for each of the [llength $macro_masters] SRAMs"
}
foreach lib $::env(REGISTER_MACRO_LIBS) {
  if {![file isfile $lib]} {
    error "register_power: no SRAM model $lib"
  }
  lappend libs $lib
}
foreach lib $libs {
  read_liberty $lib
}
read_db [input REGISTER_LAYOUT]
set block [ord::get_db_block]

# parasitics, ports and activity
set_cmd_units -time ns -capacitance pF -resistance kOhm
set spef [input REGISTER_SPEF]
read_spef $spef
with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] || $partial} {
  error "register_power: $spef does not fit this layout\n$annotation"
}
source [input REGISTER_PORTS]
set scene [sta::cmd_scene]
namespace eval ::so {}
set activity_file [input REGISTER_ACTIVITY]
source $activity_file
if {![array exists ::so::activity]} {
  error "register_power: $activity_file holds no activity"
}

# sign-off's power table
set table_file [input REGISTER_TABLE]
set channel [open $table_file]
if {[gets $channel] ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
  error "register_power: $table_file does not start with the power table's header"
}
while {[gets $channel line] >= 0} {
  set fields [split $line \t]
  if {[llength $fields] != 6 || [llength [lmap value [lrange $fields 2 5] { expr {[string is double -strict $value] ? 1 : [continue]} }]] != 4} {
    error "register_power: unparsed line in $table_file: $line"
  }
  set table([lindex $fields 0]) [lrange $fields 2 5]
}
close $channel
proc tabled {name} {
  set key [string map {\\ {}} $name]
  if {![info exists ::table($key)]} {
    lappend ::untabled $key
    return 0.0
  }
  return [lindex $::table($key) 3]
}
set untabled {}

# cell kinds on a clock net
proc kind_of {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^sg13g2_(buf|inv)_\d+$} $name]} {
    return tree
  }
  if {[regexp {^sg13g2_s?lgcp_\d+$} $name]} {
    return gate
  }
  if {[$master isBlock]} {
    return macro
  }
  if {[$master isSequential]} {
    return register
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
set clock_pins {CLK GATE GATE_N}

# trees from the ports clk and hclk: each net with its clock, driver and the nearest gate above it
set pending {}
foreach clock {clk hclk} {
  set port [$block findBTerm $clock]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "register_power: no clock port $clock"
  }
  lappend pending [list [$port getNet] $clock "" ""]
}
array set seen {}
set gates {}
while {[llength $pending]} {
  set pending [lassign $pending item]
  lassign $item net clock driver above
  if {[info exists seen([$net getName])]} {
    error "register_power: the clock net [$net getName] is reached twice"
  }
  set seen([$net getName]) 1
  if {$driver ne ""} {
    set leaf($driver) {registers 0 others 0}
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set name [$inst getName]
    set pin [[$iterm getMTerm] getName]
    switch [kind_of $inst] {
      tree {
        set cell($name) [list tree $clock $above]
      }
      gate {
        if {$pin ne "CLK"} {
          fail "the clock net [$net getName] reaches $name/$pin"
          continue
        }
        set cell($name) [list gate $clock $above]
        lappend gates $name
      }
      register {
        if {$pin ni $clock_pins} {
          fail "the clock net [$net getName] reaches $name/$pin"
          continue
        }
        if {[info exists register($name)]} {
          fail "the register $name is clocked twice"
        }
        set register($name) [list $clock $above $driver $pin]
        if {$driver ne ""} {
          dict incr leaf($driver) registers
        }
        continue
      }
      macro - diode {
        if {$driver ne "" && [kind_of $inst] eq "macro"} {
          dict incr leaf($driver) others
        }
        continue
      }
      default {
        fail "the clock net [$net getName] reaches $name/$pin ([[$inst getMaster] getName])"
        continue
      }
    }
    set next [output_net $inst]
    if {$next ne ""} {
      lappend pending [list $next $clock $name [expr {[lindex $cell($name) 0] eq "gate" ? $name : $above}]]
    }
  }
}

# every register and latch of the block must be reached
set unreached {}
foreach inst [$block getInsts] {
  if {[kind_of $inst] eq "register" && ![info exists register([$inst getName])]} {
    lappend unreached [$inst getName]
  }
}
fail_names $unreached "registers are reached by neither clk nor hclk"

# The hold mux of a register with a load enable: the mux2 or a22oi that takes the register's own Q
# on one input, and the inverters between it and D that drive nothing else. Synthesis builds most of
# them as an a22oi and an inverter. Buffers on the way are passed but not counted, because they
# delay the data for hold and stay when a gate replaces the mux.
proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return ""
  }
  set net [$iterm getNet]
  return [expr {$net eq "NULL" ? "" : $net}]
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
proc input_count {net} {
  llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? 1 : [continue]} }]
}
proc hold_cells {inst} {
  set q [pin_net $inst Q]
  set net [pin_net $inst D]
  set chain {}
  while {$net ne "" && [set driver [driver_of $net]] ne ""} {
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {[regexp {^sg13g2_(inv|buf)_\d+$} $master] && [input_count $net] == 1} {
      if {[string match sg13g2_inv_* $master]} {
        lappend chain $source
      }
      set net [pin_net $source A]
      continue
    }
    if {![regexp {^sg13g2_(mux2|a22oi)_\d+$} $master] || $q eq ""} {
      return {}
    }
    foreach iterm [$source getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] eq $q} {
        return [linsert $chain 0 $source]
      }
    }
    return {}
  }
  return {}
}

# the session against the table before any activity is changed
set session 0.0
set tabled_sum 0.0
foreach name [array names register] {
  set session [expr {$session + [lindex [sta::instance_power [sta::find_instance $name] $scene] 3]}]
  set tabled_sum [expr {$tabled_sum + [tabled $name]}]
}
puts [format "registers: %.4f mW in this session, %.4f mW in the table" [expr {$session * 1e3}] [expr {$tabled_sum * 1e3}]]
if {abs($session - $tabled_sum) > 1e-3 * $tabled_sum} {
  fail [format "this session gives the registers %.4f mW, the table %.4f mW" [expr {$session * 1e3}] [expr {$tabled_sum * 1e3}]]
}

# Clock pins: each register's internal power with every other pin held still at its duty, which
# leaves the clock pin's own internal power.
set unset_pins {}
foreach name [array names register] {
  set clock_pin [lindex $register($name) 3]
  foreach pin [get_pins -of_objects [sta::find_instance $name]] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    set key [string map {\\ {} / .} [get_full_name $pin]]
    if {![info exists ::so::activity($key)]} {
      lappend unset_pins $key
      continue
    }
    lassign $::so::activity($key) rate duty
    sta::set_power_pin_activity $pin [expr {[lindex [split $key .] end] eq $clock_pin ? $rate : 0}] $duty
  }
}
fail_names $unset_pins "register pins have no activity of the workload"

# one line a register, leaf and gate
proc activity_rate {key} {
  if {![info exists ::so::activity($key)]} {
    lappend ::unset_pins $key
    return 0
  }
  return [lindex $::so::activity($key) 0]
}
set unset_pins {}
set out [open $::env(REGISTER_OUT) w]
puts $out "kind\tinstance\tmaster\tclock\tgate\tleaf\tclock_pin_w\ttotal_w\thold_cells\thold_masters\thold_w\tregisters\tothers\tq_rate\tclock_rate"
foreach name [lsort -dictionary [array names register]] {
  lassign $register($name) clock gate driver
  set inst [$block findInst $name]
  set clock_pin_power [lindex [sta::instance_power [sta::find_instance $name] $scene] 0]
  set hold_names {}
  set hold_masters {}
  set hold_power 0.0
  foreach source [hold_cells $inst] {
    lappend hold_names [string map {\\ {}} [$source getName]]
    lappend hold_masters [[$source getMaster] getName]
    set hold_power [expr {$hold_power + [tabled [$source getName]]}]
  }
  puts $out [join [list register [string map {\\ {}} $name] [[$inst getMaster] getName] $clock \
    [expr {$gate eq "" ? "-" : [string map {\\ {}} $gate]}] [expr {$driver eq "" ? "-" : [string map {\\ {}} $driver]}] \
    $clock_pin_power [tabled $name] [expr {[llength $hold_names] ? [join $hold_names +] : "-"}] \
    [expr {[llength $hold_masters] ? [join $hold_masters +] : "-"}] $hold_power 1 0 \
    [activity_rate [string map {\\ {}} $name].Q] [activity_rate $clock]] \t]
}
foreach name [lsort -dictionary [array names leaf]] {
  if {![dict get $leaf($name) registers]} continue
  lassign $cell($name) role clock gate
  set inst [$block findInst $name]
  puts $out [join [list leaf [string map {\\ {}} $name] [[$inst getMaster] getName] $clock [expr {$gate eq "" ? "-" : [string map {\\ {}} $gate]}] - \
    0 [tabled $name] - - 0 [dict get $leaf($name) registers] [dict get $leaf($name) others] 0 [activity_rate $clock]] \t]
}
foreach name [lsort -dictionary $gates] {
  lassign $cell($name) role clock above
  set inst [$block findInst $name]
  puts $out [join [list gate [string map {\\ {}} $name] [[$inst getMaster] getName] $clock [expr {$above eq "" ? "-" : [string map {\\ {}} $above]}] - \
    0 [tabled $name] - - 0 0 0 0 [activity_rate $clock]] \t]
}
close $out
fail_names $untabled "cells are not in the power table"
fail_names $unset_pins "pins have no activity of the workload"

if {[llength $failures]} {
  error "register_power: [llength $failures] failures"
}
puts "register_power: pass, [array size register] registers"
