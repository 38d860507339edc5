set stage_input final
set with_constraints 0
source [file dirname [info script]]/../flow/open.tcl
source [file dirname [info script]]/../flow/trace.tcl
set block [ord::get_db_block]
set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/views"}]
file mkdir $views_dir

# STIL carries any printable name in double quotes but one that holds a double quote itself, so the
# database's escapes are dropped and anything else outside printable ASCII stops the writer.
proc stil_name {name} {
  regsub -all {\\(.)} $name {\1} plain
  if {![regexp {^[!#-~]+$} $plain]} {
    error "stil: the name <$name> cannot be written in STIL"
  }
  return $plain
}

proc quoted {names} {
  lmap name $names { string cat \" $name \" }
}

# a group's names joined with +, a few to a line
proc group_expression {names} {
  set lines {}
  set quoted [quoted $names]
  for {set first 0} {$first < [llength $quoted]} {incr first 5} {
    lappend lines [join [lrange $quoted $first [expr {$first + 4}]] " + "]
  }
  join $lines " +\n    "
}

# pattern data for a group: one character a signal, repeated where the group is long
proc pattern_data {count character} {
  if {$count <= 8} {
    return [string repeat $character $count]
  }
  return "\\r$count $character"
}

# cell kinds by master, and the sense of each one-input cell from its Liberty function
proc master_kind {master} {
  global master_kinds master_output
  set name [$master getName]
  if {[info exists master_kinds($name)]} {
    return $master_kinds($name)
  }
  set inputs {}
  set outputs {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[$mterm getIoType] eq "INPUT"} {
      lappend inputs [$mterm getName]
    } else {
      lappend outputs [$mterm getName]
    }
  }
  if {[$master isBlock]} {
    set kind macro
  } elseif {[$master isSequential]} {
    set kind [expr {"SCD" in $inputs ? "scan_flop" : "storage"}]
  } elseif {[llength $inputs] == 1 && [llength $outputs] == 1} {
    set input [lindex $inputs 0]
    set output [lindex $outputs 0]
    set library_pin [lindex [get_lib_pins */$name/$output] 0]
    if {$library_pin eq ""} {
      error "stil: no Liberty pin $name/$output"
    }
    set function [string map {( {} ) {} " " {}} [get_property $library_pin function]]
    if {$function eq $input} {
      set kind buffer
    } elseif {$function eq "!$input"} {
      set kind inverter
    } else {
      error "stil: one-input cell $name has the function <$function>"
    }
    set master_output($name) $output
  } else {
    set kind logic
  }
  set master_kinds($name) $kind
  return $kind
}

proc cell_kind {inst} {
  set kind [master_kind [$inst getMaster]]
  if {$kind eq "storage" && [string match scan_lockup_* [$inst getName]]} {
    return lockup
  }
  return $kind
}

# The shift inputs that a net reaches through buffers, inverters and delay cells, as
# {kind object inversions}. Every other load is functional and is passed over.
proc shift_loads {net} {
  global master_output
  set found {}
  set seen {}
  set frontier [list $net 0]
  while {[llength $frontier]} {
    set next {}
    foreach {net inversions} $frontier {
      if {[dict exists $seen $net]} {
        error "stil: the shift path loops through net [$net getName]"
      }
      dict set seen $net 1
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [regexp {^scan_out\[\d+\]$} [$bterm getName]]} {
          lappend found [list port $bterm $inversions]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set kind [cell_kind $inst]
        if {$kind eq "scan_flop" && $pin eq "SCD"} {
          lappend found [list cell $inst $inversions]
        } elseif {$kind eq "lockup" && $pin eq "D"} {
          lappend found [list cell $inst $inversions]
        } elseif {$kind in {buffer inverter}} {
          set output [[$inst findITerm $master_output([[$inst getMaster] getName])] getNet]
          if {$output ne "NULL"} {
            lappend next $output [expr {$inversions + ($kind eq "inverter")}]
          }
        }
      }
    }
    set frontier $next
  }
  return $found
}

# signals in the pin order of the hand-off views: by edge, then along it, then by name
set die [$block getDieArea]
set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$y >= [$die yMax] - [$box getDY]} {
        lappend rows [list north $x [$bterm getName]]
      } elseif {$y <= [$die yMin] + [$box getDY]} {
        lappend rows [list south $x [$bterm getName]]
      } elseif {$x <= [$die xMin] + [$box getDX]} {
        lappend rows [list west $y [$bterm getName]]
      } elseif {$x >= [$die xMax] - [$box getDX]} {
        lappend rows [list east $y [$bterm getName]]
      } else {
        error "stil: pin [$bterm getName] lies off the die edge"
      }
    }
  }
}
set signals {}
foreach row [lsort -index 0 [lsort -index 1 -integer [lsort -index 2 $rows]]] {
  set name [lindex $row 2]
  if {$name ni $signals} {
    lappend signals $name
  }
}
set inputs {}
set outputs {}
foreach name $signals {
  switch [[$block findBTerm $name] getIoType] {
    INPUT { lappend inputs $name }
    OUTPUT { lappend outputs $name }
    default { error "stil: port $name is neither input nor output" }
  }
}
foreach name {test_mode scan_en rst_n hresetn} {
  if {$name ni $inputs} {
    error "stil: no input port $name"
  }
}

# chains from each scan_in port to its scan_out port
set scan_inputs {}
set scan_outputs {}
for {set index 0} {$index < $scan_chains} {incr index} {
  lappend scan_inputs "scan_in\[$index\]"
  lappend scan_outputs "scan_out\[$index\]"
}
foreach name [concat $scan_inputs $scan_outputs] {
  if {$name ni $signals} {
    error "stil: no port $name"
  }
}
set chained {}
set clock_ports {}
for {set index 0} {$index < $scan_chains} {incr index} {
  set start [lindex $scan_inputs $index]
  set net [[$block findBTerm $start] getNet]
  set cells {}
  set flops 0
  set inversions {}
  set clocks {}
  while 1 {
    set loads [shift_loads $net]
    if {[llength $loads] != 1} {
      set names [lmap load $loads { [lindex $load 1] getName }]
      error "stil: chain $index: net [$net getName] reaches [llength $loads] shift inputs, not one ([join $names {, }])"
    }
    lassign [lindex $loads 0] kind object parity
    lappend inversions [expr {$parity % 2}]
    if {$kind eq "port"} {
      if {[$object getName] ne [lindex $scan_outputs $index]} {
        error "stil: chain $index from $start ends at [$object getName]"
      }
      break
    }
    set name [$object getName]
    if {[dict exists $chained $name]} {
      error "stil: chain $index meets $name a second time"
    }
    dict set chained $name $index
    lappend cells $object
    if {[cell_kind $object] eq "lockup"} {
      set source [trace_back [$object findITerm GATE_N]]
      if {[llength $source] != 2 || [lindex $source 1] % 2} {
        error "stil: the enable of $name comes from no clock port or inverted"
      }
      set clock [lindex $source 0]
    } else {
      incr flops
      set clock [clock_root $object]
      if {$clock eq ""} {
        error "stil: the clock of $name comes from no clock port or inverted"
      }
    }
    if {$clock ni $clocks} {
      lappend clocks $clock
    }
    if {$clock ni $clock_ports} {
      lappend clock_ports $clock
    }
    set net [[$object findITerm Q] getNet]
    if {$net eq "NULL"} {
      error "stil: the output of $name is open"
    }
  }
  set chain_cells($index) $cells
  set chain_flops($index) $flops
  set chain_inversions($index) $inversions
  set chain_clocks($index) [lmap name $signals { expr {$name in $clocks ? $name : [continue]} }]
}

# every scan flop and lockup latch in one chain, the chains balanced to within one flop
set total 0
set lockups 0
foreach inst [$block getInsts] {
  set kind [cell_kind $inst]
  if {$kind ni {scan_flop lockup}} continue
  if {![dict exists $chained [$inst getName]]} {
    error "stil: $kind [$inst getName] is in no chain"
  }
  if {$kind eq "scan_flop"} {
    incr total
  } else {
    incr lockups
  }
}
set shortest [expr {$total / $scan_chains}]
set longest [expr {($total + $scan_chains - 1) / $scan_chains}]
for {set index 0} {$index < $scan_chains} {incr index} {
  if {$chain_flops($index) < $shortest || $chain_flops($index) > $longest} {
    error "stil: chain $index holds $chain_flops($index) flops, not $shortest to $longest"
  }
}
set clock_ports [lmap name $signals { expr {$name in $clock_ports ? $name : [continue]} }]
foreach clock $clock_ports {
  if {$clock ni $inputs} {
    error "stil: clock $clock is no input port"
  }
}

# memory captures: scan flops whose data input an SRAM output reaches through logic alone
set captures {}
set seen {}
set frontier {}
foreach inst [$block getInsts] {
  if {[cell_kind $inst] ne "macro" || ![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend frontier [$iterm getNet]
    }
  }
}
if {![llength $frontier]} {
  error "stil: no SRAM output in the layout"
}
while {[llength $frontier]} {
  set next {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set kind [cell_kind $inst]
      if {$kind eq "scan_flop"} {
        if {[[$iterm getMTerm] getName] eq "D"} {
          dict set captures [stil_name [$inst getName]] 1
        }
      } elseif {$kind in {buffer inverter logic} && ![dict exists $seen $inst]} {
        dict set seen $inst 1
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
  }
  set frontier $next
}
set captures [lsort [dict keys $captures]]
set by_module {}
foreach name $captures {
  dict incr by_module [lindex [split $name .] 0]
}

# protocol
set protocol_file $views_dir/$top.stil
set captures_file $views_dir/${top}_memory_captures.txt
set period 40
set force 0
set strobe 25
set strobe_end 27
set clock_rise 30
set clock_fall 35
# The tester holds test_mode and both resets from test_setup on, and the procedures set scan_en, so
# these four are left out of the pattern data of the inputs group.
set held {test_mode rst_n hresetn scan_en}
set data_inputs [lmap name $inputs { expr {$name in [concat $clock_ports $scan_inputs $held] ? [continue] : $name} }]
set data_outputs [lmap name $outputs { expr {$name in $scan_outputs ? [continue] : $name} }]
foreach name $signals {
  stil_name $name
}

set text {}
lappend text "STIL 1.0 { Design 2005; }" ""
lappend text "Header {"
lappend text "  Title \"$top scan test protocol\";"
lappend text "  Source \"make stil\";"
lappend text "  Ann {* [llength $captures] scan cells capture SRAM outputs, which are unknown without a model of the SRAMs ([file tail $captures_file]) *}"
lappend text "}" ""

lappend text "Signals {"
foreach name $signals {
  lappend text "  \"$name\" [expr {$name in $inputs ? "In" : "Out"}];"
}
lappend text "}" ""

lappend text "SignalGroups {"
foreach {group names} [list all_inputs $inputs all_outputs $outputs clocks $clock_ports \
    scan_inputs $scan_inputs scan_outputs $scan_outputs inputs $data_inputs outputs $data_outputs] {
  lappend text "  \"$group\" = '[group_expression $names]';"
}
lappend text "}" ""

lappend text "ScanStructures {"
for {set index 0} {$index < $scan_chains} {incr index} {
  lappend text "  ScanChain \"chain$index\" {"
  lappend text "    ScanLength $chain_flops($index);"
  lappend text "    ScanIn \"[lindex $scan_inputs $index]\";"
  lappend text "    ScanOut \"[lindex $scan_outputs $index]\";"
  lappend text "    ScanEnable \"scan_en\";"
  lappend text "    ScanMasterClock [join [quoted $chain_clocks($index)]];"
  set parity 0
  foreach inversion $chain_inversions($index) {
    set parity [expr {$parity ^ $inversion}]
  }
  lappend text "    ScanInversion $parity;"
  lappend text "    ScanCells"

  # A lockup latch is no shift stage, so ScanCells holds the flops alone and each latch is named
  # in an annotation at its place. An inversion in front of a latch moves to the cell after it.
  set pending 0
  foreach cell $chain_cells($index) inversion [lrange $chain_inversions($index) 0 end-1] {
    set pending [expr {$pending ^ $inversion}]
    if {[cell_kind $cell] eq "lockup"} {
      lappend text "      Ann {* lockup latch \"[stil_name [$cell getName]]\" *}"
      continue
    }
    lappend text "      [expr {$pending ? "! " : ""}]\"[stil_name [$cell getName]]\""
    set pending 0
  }
  if {$pending ^ [lindex $chain_inversions($index) end]} {
    lappend text "      !"
  }
  lappend text "    ;"
  lappend text "  }"
}
lappend text "}" ""

set timing_name ${top}_timing
lappend text "Timing \"$timing_name\" {"
lappend text "  WaveformTable \"test_cycle\" {"
lappend text "    Period '${period}ns';"
lappend text "    Waveforms {"
lappend text "      \"all_inputs\" { 01 { '${force}ns' D/U; } }"
lappend text "      \"all_outputs\" { LHX { '0ns' X; '${strobe}ns' L/H/X; '${strobe_end}ns' X; } }"
lappend text "      \"clocks\" { P { '0ns' D; '${clock_rise}ns' U; '${clock_fall}ns' D; } }"
lappend text "    }"
lappend text "  }"
lappend text "}" ""

lappend text "PatternBurst \"${top}_burst\" {"
lappend text "  PatList { \"${top}_patterns\"; }"
lappend text "}" ""
lappend text "PatternExec \"${top}_test\" {"
lappend text "  Timing \"$timing_name\";"
lappend text "  PatternBurst \"${top}_burst\";"
lappend text "}" ""

set clock_count [llength $clock_ports]
lappend text "Procedures {"
lappend text "  \"load_unload\" {"
lappend text "    W \"test_cycle\";"
lappend text "    V { \"scan_en\" = 1; \"clocks\" = [string repeat 0 $clock_count]; \"outputs\" = [pattern_data [llength $data_outputs] X]; }"
lappend text "    Shift {"
lappend text "      V { \"scan_inputs\" = [pattern_data $scan_chains #]; \"scan_outputs\" = [pattern_data $scan_chains #]; \"clocks\" = [string repeat P $clock_count]; }"
lappend text "    }"
lappend text "  }"
foreach clock $clock_ports {
  lappend text "  \"capture_$clock\" {"
  lappend text "    W \"test_cycle\";"
  set pulses [join [lmap name $clock_ports { format "\"%s\" = %s;" $name [expr {$name eq $clock ? "P" : "0"}] }]]
  lappend text "    V { \"inputs\" = [pattern_data [llength $data_inputs] #]; \"outputs\" = [pattern_data [llength $data_outputs] #]; \"scan_outputs\" = [pattern_data $scan_chains X]; \"scan_en\" = 0; $pulses }"
  lappend text "  }"
}
lappend text "}" ""

lappend text "MacroDefs {"
lappend text "  \"test_setup\" {"
lappend text "    W \"test_cycle\";"
lappend text "    V { \"test_mode\" = 1; \"rst_n\" = 1; \"hresetn\" = 1; \"scan_en\" = 0; \"clocks\" = [string repeat 0 $clock_count]; \"all_outputs\" = [pattern_data [llength $outputs] X]; }"
lappend text "  }"
lappend text "}"

# Both files are renamed into place only once complete, so that a stopped run leaves neither.
set channel [open $protocol_file.new w]
fconfigure $channel -translation lf -encoding ascii
puts $channel [join $text \n]
close $channel
set channel [open $captures_file.new w]
fconfigure $channel -translation lf -encoding ascii
puts $channel "# made by make stil"
foreach name $captures {
  puts $channel $name
}
close $channel
file rename -force $protocol_file.new $protocol_file
file rename -force $captures_file.new $captures_file

# summary
for {set index 0} {$index < $scan_chains} {incr index} {
  set places {}
  set position 0
  foreach cell $chain_cells($index) {
    incr position
    if {[cell_kind $cell] eq "lockup"} {
      lappend places "[$cell getName] at $position"
    }
  }
  set parity [tcl::mathop::+ {*}$chain_inversions($index)]
  puts [format "stil: chain%d %d flops, clocks %s, %d inversions, lockup latches: %s" $index $chain_flops($index) \
    [join $chain_clocks($index) " "] $parity [expr {[llength $places] ? [join $places ", "] : "none"}]]
}
puts "stil: $total scan flops and $lockups lockup latches in $scan_chains chains"
puts "stil: [llength $captures] memory captures: [join [lmap {module count} $by_module { string cat $module " " $count }] {, }]"
puts "stil: wrote $protocol_file and $captures_file"
