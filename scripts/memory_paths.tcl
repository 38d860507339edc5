# run from the project's root; FLOW_DIR names the build folder, CHECK_STAGE the stage (place),
# SPEF_SLOW and SPEF_FAST the extracted parasitics where there are any
set stage_input [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "place"}]
set sdc_mode func
source flow/open.tcl
set block [ord::get_db_block]

if {[info exists ::env(SPEF_SLOW)]} {
  foreach corner $corners {
    read_spef -corner $corner $::env(SPEF_[string toupper $corner])
  }
  # parasitics of another layout leave nets in part unannotated
  with_output_to_variable annotation { report_parasitic_annotation }
  if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] || $partial} {
    error "[file tail [info script]]: the parasitics do not fit this layout\n$annotation"
  }
} elseif {$stage_input in {place cts}} {
  estimate_parasitics -placement
} else {
  estimate_parasitics -global_routing
}

# Hold is repaired only once the tree is built, so before it hold slack is listed but not judged.
set judge_hold [expr {$stage_input in $tree_stages}]

# The fast corner reads the SRAMs at -55 C, colder than the cells, so every SRAM input keeps
# 0.1 ns of hold slack there beyond the clock uncertainty.
set fast_hold_bound 0.1

set failures {}
proc fail {text} {
  global failures
  lappend failures $text
  puts "FAIL $text"
}

# sources: the self-test's registers, and every other register and input of the function
set test_registers {}
set function_sources [all_inputs]
foreach cell [all_registers -cells] {
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]
  if {$master eq "sg13g2_slgcp_1" || $master eq $lockup_master || [string match eco_spare_* $name]} continue
  if {[string match u_mem_test.* $name]} {
    lappend test_registers $cell
  } else {
    lappend function_sources $cell
  }
}
if {![llength $test_registers]} {
  fail "no register of u_mem_test in the layout"
}

# macro inputs that carry an enable, address or data; tied pins have no path
proc tied {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} { return 1 }
  }
  return 0
}
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  lappend macros $name
  set buses($name) {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^([AB]_(MEN|WEN|REN|ADDR|DIN))(\[\d+\])?$} $pin -> bus]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [tied $net]} continue
    if {$bus ni $buses($name)} { lappend buses($name) $bus }
    lappend pins($name,$bus) "$name/$pin"
  }
  set buses($name) [lmap bus {A_MEN A_WEN A_REN A_ADDR A_DIN B_MEN B_WEN B_REN B_ADDR B_DIN} { expr {$bus in $buses($name) ? $bus : [continue]} }]
  if {![llength $buses($name)]} {
    fail "$name has no enable, address or data input driven by logic"
  }
}
set macros [lsort $macros]

# worst slack into each pin, from one kind of source, at one corner and side
proc endpoint_slacks {sources targets corner side} {
  set found [dict create]
  if {![llength $sources]} { return $found }
  with_output_to_variable text {
    report_checks -from $sources -to $targets -corner $corner -path_delay $side -format end \
      -group_path_count [llength $targets] -endpoint_path_count 1 -digits 4
  }
  foreach line [split $text \n] {
    if {[regexp {^(\S+) \(\S+\)\s+-?[0-9.]+\s+-?[0-9.]+\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} [string trim $line] -> pin slack]} {
      dict set found $pin $slack
    } elseif {[regexp {\(MET|VIOLATED\)} $line]} {
      error "memory_paths: unparsed line: $line"
    }
  }
  return $found
}

set kinds {test function}
set sources(test) $test_registers
set sources(function) $function_sources
set checks {}
foreach side {max min} {
  foreach corner $corners {
    lappend checks $corner $side
  }
}
foreach macro $macros {
  set all {}
  foreach bus $buses($macro) { lappend all {*}$pins($macro,$bus) }
  foreach kind $kinds {
    foreach {corner side} $checks {
      set slack($macro,$kind,$corner,$side) [endpoint_slacks $sources($kind) [get_pins $all] $corner $side]
    }
  }
}

# table by macro and bus: worst slack of each kind of source, setup then hold, slow then fast
set suffix [expr {$stage_input eq "place" ? "" : "_$stage_input"}]
set report [open $flow_dir/memory_paths$suffix.txt w]
proc say {text} {
  global report
  puts $text
  puts $report $text
}
set columns [expr {[llength $checks] / 2}]
say [format "%-28s %-*s %s" "" [expr {11 * $columns}] "from u_mem_test" "from the function"]
set heading [format "%-14s %-6s %4s " macro bus pins]
foreach kind $kinds {
  append heading " "
  foreach {corner side} $checks {
    append heading [format " %10s" "[expr {$side eq "max" ? "setup" : "hold"}] $corner"]
  }
}
say $heading
set worst [dict create]
foreach macro $macros {
  foreach bus $buses($macro) {
    set line [format "%-14s %-6s %4d " [lindex [split $macro .] 0] $bus [llength $pins($macro,$bus)]]
    foreach kind $kinds {
      append line " "
      foreach {corner side} $checks {
        set low ""
        set reached 0
        foreach pin $pins($macro,$bus) {
          if {![dict exists $slack($macro,$kind,$corner,$side) $pin]} continue
          incr reached
          set value [dict get $slack($macro,$kind,$corner,$side) $pin]
          if {$low eq "" || $value < $low} { set low $value; set low_pin $pin }
        }
        append line [format " %10s" [if {$low eq ""} { string cat - } else { format %.3f $low }]]
        if {$low eq ""} continue
        set key [list $kind $corner $side]
        if {![dict exists $worst $key] || $low < [lindex [dict get $worst $key] 0]} {
          dict set worst $key [list $low $low_pin]
        }
        set check [expr {$side eq "max" ? "setup" : "hold"}]
        set bound [expr {$side eq "min" && $corner eq "fast" ? $fast_hold_bound : 0.0}]
        if {$low < $bound && ($side eq "max" || $judge_hold)} {
          fail [format "%s %s slack %.3f ns at %s from the %s (%s), under %.2f ns" $check $bus $low $corner $kind $low_pin $bound]
        }
      }
    }

    # the test reaches every driven pin through the multiplexer; the function may leave a pin to it
    set missing 0
    foreach pin $pins($macro,$bus) {
      if {![dict exists $slack($macro,test,slow,max) $pin]} { incr missing }
    }
    if {$missing} {
      fail "$missing of [llength $pins($macro,$bus)] pins of $macro/$bus have no path from u_mem_test"
    }
    say $line
  }
}
say ""
foreach kind $kinds {
  foreach {corner side} $checks {
    set key [list $kind $corner $side]
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    if {[dict exists $worst $key]} {
      lassign [dict get $worst $key] low low_pin
      say [format "worst %s slack at %s from the %s: %.3f ns (%s)" $check $corner $kind $low $low_pin]
    } else {
      say "worst $check slack at $corner from the $kind: no path"
    }
  }
}
if {!$judge_hold} {
  say "hold is listed before the clock tree and not judged"
}

# Where the multiplexers sit: the gate in front of each pin, through buffers, is the macro's own
# when it lies in the macro's multiplexer region, and shared by wrappers otherwise.
proc gate_in_front {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![regexp {^sg13g2_(buf|dlygate)} [[$driver getMaster] getName]]} { return $driver }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}
set units [$block getDbUnitsPerMicron]
set picture [open $flow_dir/memory_paths$suffix.boxes w]
set die [$block getDieArea]
puts $picture [format "frame #000000 %.2f %.2f %.2f %.2f" 0 0 [expr {[$die xMax] / double($units)}] [expr {[$die yMax] / double($units)}]]
proc draw {kind colour box} {
  global picture units
  puts $picture [format "%s %s %.2f %.2f %.2f %.2f" $kind $colour [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}] \
    [expr {[$box xMax] / double($units)}] [expr {[$box yMax] / double($units)}]]
}
foreach macro $macros {
  draw box #c0c0c0 [[$block findInst $macro] getBBox]
}
foreach inst [$block getInsts] {
  if {[string match u_mem_test.* [$inst getName]]} { draw box #d02020 [$inst getBBox] }
}
say ""
say [format "%-14s %-6s %4s %5s %8s %8s" macro bus pins own "median" "farthest"]
foreach macro $macros {
  set unit [lindex [split $macro .] 0]
  set inst [$block findInst $macro]
  foreach bus $buses($macro) {
    set distances {}
    set own 0
    foreach pin $pins($macro,$bus) {
      set iterm [$inst findITerm [lindex [split $pin /] end]]
      set gate [gate_in_front [$iterm getNet]]
      if {$gate eq ""} continue
      set group [$gate getGroup]
      set mine [expr {$group ne "NULL" && [$group getName] eq "test_$unit"}]
      incr own $mine
      draw box [expr {$mine ? "#20a020" : "#2040d0"}] [$gate getBBox]
      set near [$iterm getBBox]
      set far [$gate getBBox]
      lappend distances [expr {(abs([$near xMin] + [$near xMax] - [$far xMin] - [$far xMax]) \
        + abs([$near yMin] + [$near yMax] - [$far yMin] - [$far yMax])) / 2.0 / $units}]
    }
    set distances [lsort -real $distances]
    if {![llength $distances]} continue
    say [format "%-14s %-6s %4d %5d %5.0f um %5.0f um" $unit $bus [llength $pins($macro,$bus)] $own \
      [lindex $distances [expr {[llength $distances] / 2}]] [lindex $distances end]]
  }
}
say "own: gates in front of the pins that lie in the macro's multiplexer region; distances from pin to gate, along x and y"
foreach region [$block getRegions] {
  if {![regexp {^(mem_test|capture_|test_)} [$region getName]]} continue
  foreach box [$region getBoundaries] { draw frame #000000 $box }
}
close $picture
close $report

# the worst test paths in full
if {[llength $test_registers]} {
  set all_pins {}
  foreach macro $macros {
    foreach bus $buses($macro) { lappend all_pins {*}$pins($macro,$bus) }
  }
  report_checks -from $test_registers -to [get_pins $all_pins] -corner slow -path_delay max -fields {slew cap fanout} \
    -digits 3 > $flow_dir/memory_paths_setup$suffix.rpt
  report_checks -from $test_registers -to [get_pins $all_pins] -corner fast -path_delay min -fields {slew cap fanout} \
    -digits 3 > $flow_dir/memory_paths_hold$suffix.rpt
}

if {[llength $failures]} {
  error "memory_paths: [llength $failures] failures"
}
puts "memory_paths: pass"
