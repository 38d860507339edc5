# run from the project's root; FLOW_DIR names the build folder with final.odb, TABLE_RECORDS the folder
# with chains.odb and the stages' *_added.tsv, and TABLE_OUT the folder to write. TABLE_STAGE=chains lists
# the instances of chains.odb in TABLE_OUT/chains.txt, TABLE_STAGE=final traces every cell of final.odb
# to the stage and step that added it and writes TABLE_OUT/layout.tsv.
source flow/settings.tcl
set records $::env(TABLE_RECORDS)
set out $::env(TABLE_OUT)
file mkdir $out

# the layout before placement, in a session of its own, since one session holds one database
if {$::env(TABLE_STAGE) eq "chains"} {
  set_thread_count 4
  read_db $records/chains.odb
  set channel [open $out/chains.txt w]
  foreach inst [[ord::get_db_block] getInsts] {
    puts $channel [$inst getName]
  }
  close $channel
  exit
}

set stage_input final
source flow/open.tcl
set_thread_count 4
set block [ord::get_db_block]

set failures 0
proc fail {text} {
  global failures
  incr failures
  puts "FAIL buffer_table: $text"
}

# replay of the records
set channel [open $out/chains.txt]
foreach name [split [string trim [read $channel]] \n] {
  set origin($name) {netlist {}}
}
close $channel
foreach stage {place cts grt route eco} {
  set file $records/${stage}_added.tsv
  if {![file isfile $file]} {
    fail "no record $file"
    continue
  }
  set channel [open $file]
  if {[gets $channel] ne "step\tchange\tinstance\tcell"} {
    fail "$file does not start with the record's header"
  }
  set number 1
  while {[gets $channel line] >= 0} {
    incr number
    set fields [split $line \t]
    lassign $fields step change name
    if {[llength $fields] != 4 || ![regexp {^\w+$} $step] || $change ni {added removed} || $name eq ""} {
      fail "$file line $number not parsed: $line"
    } elseif {$change eq "added"} {
      if {[info exists origin($name)]} {
        fail "$file line $number adds $name, which is already there"
      }
      set origin($name) [list $stage $step]
    } elseif {![info exists origin($name)]} {
      fail "$file line $number removes $name, which is not there"
    } else {
      unset origin($name)
    }
  }
  close $channel
}

# every cell of the layout against the records, the filler cells apart
set buffer_cells {^sg13g2_(buf_|inv_|dlygate4sd)\d+(_\d+)?$}
set cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match FILLER* $name]} continue
  if {![info exists origin($name)]} {
    fail "$name ([[$inst getMaster] getName]) is in the layout but in neither chains.odb nor a record"
    continue
  }
  set present($name) 1
  lappend cells $inst
}
foreach name [array names origin] {
  if {![info exists present($name)]} {
    fail "$name stands in the records but not in the layout"
  }
}

proc is_buffer {inst} {
  regexp $::buffer_cells [[$inst getMaster] getName]
}
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}
proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

# A buffer or inverter of the netlist is logic of its own, so the root net of an added buffer is found
# up through the added buffers and inverters only, and the series below a net counts only those.
proc is_added {inst} {
  set name [$inst getName]
  expr {[is_buffer $inst] && [info exists ::origin($name)] && [lindex $::origin($name) 0] ne "netlist"}
}
proc root_of {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_added [$driver getInst]]} {
      return $net
    }
    set above [input_net [$driver getInst]]
    if {$above eq ""} {
      return $net
    }
    set net $above
  }
}
proc series_below {net} {
  global series
  set name [$net getName]
  if {[info exists series($name)]} {
    return $series($name)
  }
  set depth 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![is_added [$iterm getInst]]} continue
    set next [output_net [$iterm getInst]]
    set below [expr {$next eq "" ? 1 : 1 + [series_below $next]}]
    set depth [expr {max($depth, $below)}]
  }
  set series($name) $depth
  return $depth
}

# clock trees from the ports, traced as the clock split traces them
set clock_pins {CLK GATE GATE_N A_CLK B_CLK}
set pending {}
foreach clock {clk hclk} {
  lappend pending [list [[$block findBTerm $clock] getNet] "" ""]
}
set order {}
while {[llength $pending]} {
  set pending [lassign $pending item]
  lassign $item net driver above
  set loads($driver) {sinks 0 tree 0 gates 0}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set name [$inst getName]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[is_buffer $inst]} {
      dict incr loads($driver) tree
      set tree($name) [list $above $driver]
      lappend order $name
      set next_above $above
    } elseif {[regexp {^sg13g2_s?lgcp_\d+$} [$master getName]] && $pin eq "CLK"} {
      dict incr loads($driver) gates
      set bin_gate($name) [expr {$above ne ""}]
      set next_above $name
    } else {
      if {([$master isBlock] || [$master isSequential]) && $pin in $clock_pins} {
        dict incr loads($driver) sinks
      }
      continue
    }
    set next [output_net $inst]
    if {$next eq ""} {
      set loads($name) {sinks 0 tree 0 gates 0}
    } else {
      lappend pending [list $next $name $next_above]
    }
  }
}
foreach name $order {
  set below($name) [dict get $loads($name) sinks]
  set gates_below($name) [dict get $loads($name) gates]
}
foreach name [lreverse $order] {
  set driver [lindex $tree($name) 1]
  if {[info exists below($driver)]} {
    incr below($driver) $below($name)
    incr gates_below($driver) $gates_below($name)
  }
}

# roles as the clock split gives them
proc role_of {name} {
  global tree loads below gates_below bin_gate cts_cluster_size
  set above [lindex $tree($name) 0]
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

# hold endpoints: the loads reached through buffers and inverters
set groups {sram_inputs scan_neighbours crossings ports rest}
proc endpoints_of {inst} {
  set found {}
  set net [output_net $inst]
  if {$net eq ""} {
    return {}
  }
  foreach bterm [$net getBTerms] {
    lappend found [list port [$bterm getName]]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[is_buffer [$iterm getInst]]} {
      lappend found {*}[endpoints_of [$iterm getInst]]
    } else {
      lappend found [list pin $iterm]
    }
  }
  return $found
}
proc pin_group {master name pin} {
  if {$master in $::macro_masters} {
    return sram_inputs
  }
  if {$pin eq "SCD" || ([string match scan_lockup_* $name] && $pin eq "D")} {
    return scan_neighbours
  }
  return ""
}
proc path_group {path} {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  if {![$end is_top_level_port]} {
    set group [pin_group [get_property [$end instance] ref_name] [get_full_name [$end instance]] [get_property $end lib_pin_name]]
    if {$group ne ""} {
      return $group
    }
  }
  set start_clock [get_property $path startpoint_clock]
  set end_clock [get_property $path endpoint_clock]
  if {$start_clock ne "NULL" && $end_clock ne "NULL" && [get_name $start_clock] ne [get_name $end_clock]} {
    return crossings
  }
  if {[$start is_top_level_port] || [$end is_top_level_port]} {
    return ports
  }
  return rest
}

# A load that is no endpoint itself takes the group of the worst hold path through the buffer and it.
proc hold_group {inst} {
  set output [get_pins -of_objects [sta::find_instance [$inst getName]] -filter "direction == output"]
  set best [expr {[llength $::groups] - 1}]
  foreach endpoint [endpoints_of $inst] {
    lassign $endpoint kind object
    if {$kind eq "port"} {
      set group ports
    } else {
      set load [$object getInst]
      set pin [[$object getMTerm] getName]
      set group [pin_group [[$load getMaster] getName] [$load getName] $pin]
    }
    if {$group eq ""} {
      set through [[sta::find_instance [$load getName]] find_pin $pin]
      set worst ""
      foreach path [sta::find_timing_paths -through $output -through $through -path_delay min -group_path_count 1 -endpoint_path_count 1] {
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
          set worst $path
        }
      }
      set group [expr {$worst eq "" ? "rest" : [path_group $worst]}]
    }
    set best [expr {min($best, [lsearch $::groups $group])}]
  }
  return [lindex $::groups $best]
}

# one line a cell
set channel [open $out/layout.tsv w]
puts $channel "instance\tcell\tstage\tstep\tkind\trole\tgroup\troot_net\tseries"
foreach inst $cells {
  set name [$inst getName]
  set cell [[$inst getMaster] getName]
  lassign $origin($name) stage step
  set role ""
  set group ""
  set root ""
  set depth ""
  if {[[$inst getMaster] isBlock]} {
    set kind macro
  } elseif {[string match eco_spare_* $name]} {
    set kind spare
  } elseif {[string match sg13g2_tie* $cell]} {
    set kind tie
  } elseif {$cell eq $antenna_diode} {
    set kind diode
  } elseif {[is_buffer $inst]} {
    set kind buffer
    if {$stage ne "netlist"} {
      if {[info exists tree($name)]} {
        set role [role_of $name]
      }
      if {$step eq "hold_repair"} {
        set group [hold_group $inst]
      }
      set net [input_net $inst]
      if {$net ne ""} {
        set root_net [root_of $net]
        set root [$root_net getName]
        set depth [series_below $root_net]
      }
    }
  } else {
    set kind other
  }
  puts $channel [join [list $name $cell $stage $step $kind $role $group $root $depth] \t]
}
close $channel

if {$failures} {
  error "buffer_table: $failures failures"
}
puts "buffer_table: [llength $cells] cells traced"
