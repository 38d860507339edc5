# run from the project's root; FLOW_DIR names the build folder, CHECK_CORNER the corner (slow,
# typical or fast) and SPEF_SLOW, SPEF_TYPICAL or SPEF_FAST its parasitics
source flow/settings.tcl
set corner $::env(CHECK_CORNER)
set stage_input [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "final"}]

# one corner a session, as sign-off times it; the flow itself loads no typical corner
set corner_libs(typical) [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
foreach master $macro_masters {
  lappend corner_libs(typical) $kit/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib
}
if {![info exists corner_libs($corner)]} {
  error "macro_pins: unknown corner $corner"
}
set spef_name SPEF_[string toupper $corner]
if {![info exists ::env($spef_name)]} {
  error "macro_pins: $spef_name names no parasitics for the $corner corner"
}
foreach lib $corner_libs($corner) {
  read_liberty $lib
}
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
  read_lef $kit/sg13g2_sram/lef/$master.lef
}
read_db $flow_dir/$stage_input.odb
set block [ord::get_db_block]

# constraints in the functional mode with the tree built, then the parasitics
set ::env(SDC_MODE) func
set ::clock_tree_built 1
read_sdc $sdc_file
read_spef $::env($spef_name)
with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] || $partial} {
  error "macro_pins: the parasitics do not fit this layout\n$annotation"
}

# Each input pin's own max_transition, read from the macro's Liberty text at this corner. A bus
# group's value holds for its bits unless a pin group inside gives its own.
proc liberty_limits {file} {
  set channel [open $file]
  set text [regsub -all {/\*.*?\*/} [read $channel] ""]
  close $channel
  set limits [dict create]
  set stack {}
  set cell ""
  foreach line [split $text \n] {
    set opens [regexp -all {\{} $line]
    set closes [regexp -all {\}} $line]
    if {$opens && [regexp {^\s*(cell|bus|pin)\s*\(\s*"?([^")]+?)"?\s*\)\s*\{} $line -> kind name]} {
      lappend stack [list $kind $name]
      if {$kind eq "cell"} { set cell $name }
      incr opens -1
    }
    for {} {$opens > 0} {incr opens -1} { lappend stack {other ""} }
    lassign [lindex $stack end] kind name
    if {$kind in {bus pin} && [regexp {^\s*max_transition\s*:\s*"?([0-9.eE+-]+)"?\s*;} $line -> value]} {
      if {[regexp {^(.+)\[(\d+):(\d+)\]$} $name -> base high low]} {
        for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
          dict set limits $cell "$base\[$bit\]" $value
        }
      } else {
        dict set limits $cell $name $value
      }
    }
    for {} {$closes > 0} {incr closes -1} { set stack [lrange $stack 0 end-1] }
  }
  if {[llength $stack]} {
    error "macro_pins: unbalanced groups in $file"
  }
  return $limits
}
set limits [dict create]
foreach lib $corner_libs($corner) {
  if {[string match *sg13g2_sram* $lib]} {
    set limits [dict merge $limits [liberty_limits $lib]]
  }
}
proc pin_limit {master pin} {
  global limits
  if {[dict exists $limits $master $pin]} { return [dict get $limits $master $pin] }
  regsub {\[\d+\]$} $pin "" bus
  if {[dict exists $limits $master $bus]} { return [dict get $limits $master $bus] }
  return ""
}

proc tie_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return [[$iterm getInst] getName]
    }
  }
  return ""
}

set failures {}
proc fail {text} {
  global failures
  lappend failures $text
  puts "FAIL $text"
}

# every input pin on a net: its transition, the larger of rise and fall, against its own limit
set rows {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set macro [$inst getName]
  lappend macros $macro
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin [[$iterm getMTerm] getName]
    set limit [pin_limit [$master getName] $pin]
    if {$limit eq ""} {
      fail "$macro/$pin has no max_transition in the Liberty of [$master getName] at $corner"
      continue
    }
    set tie [tie_driver [$iterm getNet]]
    if {$tie ne ""} {
      lappend rows [list $macro $pin $limit tied $tie]
      continue
    }
    set slew [get_property [get_pins $macro/$pin] slew_max]
    if {$slew eq "" || $slew <= 0} {
      fail "$macro/$pin has no transition at $corner"
      continue
    }
    lappend rows [list $macro $pin $limit $slew]
    if {$slew > $limit} {
      fail [format "%s/%s: %.3f ns at %s, over its limit of %.4g ns" $macro $pin $slew $corner $limit]
    }
  }
}
if {![llength $macros]} {
  fail "no macro in the layout"
}
set macros [lsort $macros]

# every pin in a file, the worst of each bus on the screen
set report [open $flow_dir/macro_pins_$corner.txt w]
puts $report [format "%-28s %-16s %8s %8s %6s" macro pin limit slew share]
foreach row [lsort -index 0 [lsort -dictionary -index 1 $rows]] {
  lassign $row macro pin limit slew tie
  if {$slew eq "tied"} {
    puts $report [format "%-28s %-16s %8.4f %8s %6s  %s" $macro $pin $limit tied - $tie]
  } else {
    puts $report [format "%-28s %-16s %8.4f %8.4f %5.0f%%" $macro $pin $limit $slew [expr {100 * $slew / $limit}]]
  }
}
close $report

set worst [dict create]
set driven [dict create]
foreach row $rows {
  lassign $row macro pin limit slew
  if {$slew eq "tied"} continue
  regsub {\[\d+\]$} $pin "" bus
  dict incr driven "$macro $bus"
  set share [expr {$slew / $limit}]
  if {![dict exists $worst "$macro $bus"] || $share > [lindex [dict get $worst "$macro $bus"] 0]} {
    dict set worst "$macro $bus" [list $share $pin $slew $limit]
  }
}
puts [format "%-14s %-7s %4s %8s %8s %6s  %s" macro bus pins limit slew share "worst pin"]
foreach macro $macros {
  set top [list 0]
  foreach key [lsort [dict keys $worst "$macro *"]] {
    lassign [dict get $worst $key] share pin slew limit
    puts [format "%-14s %-7s %4d %8.4f %8.3f %5.0f%%  %s" [lindex [split $macro .] 0] [lindex $key 1] [dict get $driven $key] \
      $limit $slew [expr {100 * $share}] $pin]
    if {$share > [lindex $top 0]} { set top [list $share $pin $slew $limit] }
  }
  if {[llength $top] == 1} {
    fail "$macro has no input pin driven by logic"
    continue
  }
  lassign $top share pin slew limit
  puts [format "worst of %s at %s: %.3f ns at %s, %.0f%% of %.4g ns" $macro $corner $slew $pin [expr {100 * $share}] $limit]
}

if {[llength $failures]} {
  error "macro_pins: [llength $failures] failures at $corner"
}
puts "macro_pins: pass at $corner"
