# run from the project's root; FLOW_DIR names the build folder, CHECK_STAGE the stage (final)
set stage_input [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "final"}]
set with_constraints 0
source flow/open.tcl
source flow/trace.tcl
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set max_reach 200.0
set share_low 1.5
set share_high 2.5

set failures {}
proc fail {text} {
  global failures
  lappend failures $text
  puts "FAIL $text"
}
proc area_of {inst} {
  global units
  set master [$inst getMaster]
  expr {[$master getWidth] * double([$master getHeight]) / ($units * $units)}
}
proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc driver_of {net} {
  if {$net eq "NULL"} { return "" }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}
proc input_loads {net} {
  if {$net eq "NULL"} { return {} }
  lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }
}
# loads behind buffers, such as hold repair puts on a scan path
proc final_loads {net} {
  set found {}
  foreach load [input_loads $net] {
    set master [[[$load getInst] getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
      lappend found {*}[final_loads [[[$load getInst] findITerm X] getNet]]
    } else {
      lappend found $load
    }
  }
  return $found
}
proc driven {net} {
  if {$net eq "NULL"} { return 0 }
  if {[driver_of $net] ne ""} { return 1 }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return 1 }
  }
  return 0
}
proc has_load {net} {
  expr {[llength [input_loads $net]] || ($net ne "NULL" && [llength [$net getBTerms]])}
}
proc tied {iterm} {
  set source [driver_of [$iterm getNet]]
  expr {$source ne "" && [string match sg13g2_tie* [[$source getMaster] getName]]}
}

# spares by cluster and role; the function's cells are every other standard cell but fill
set clusters [dict create]
set function_area 0.0
set netlist_area 0.0
set function_cells 0
set registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[regexp {^eco_spare_(\d+)_(.+)$} [$inst getName] -> index role]} {
    dict set clusters $index $role $inst
    continue
  }
  if {[string match sg13g2_fill_* [$master getName]] || [string match sg13g2_decap_* [$master getName]]} continue
  set function_area [expr {$function_area + [area_of $inst]}]
  incr function_cells
  if {![regexp {^sg13g2_(tie|buf_|antennanp|dllrq)} [$master getName]]} {
    set netlist_area [expr {$netlist_area + [area_of $inst]}]
  }
  if {[dict exists $scan_twins [$master getName]] || [$master getName] in [dict values $scan_twins]} {
    lappend registers $inst
  }
}
if {![dict size $clusters]} {
  error "spare_report: the design holds no spare cluster"
}
if {![llength $registers]} {
  error "spare_report: the design holds no register"
}

# pin shapes of the spares in database units, for the tie check on the routed DEF
set pin_file [open $flow_dir/spare_pins.txt w]
puts $pin_file "units $units"
dict for {index cells} $clusters {
  dict for {role inst} $cells {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      set net [expr {[$iterm getNet] eq "NULL" ? "-" : [[$iterm getNet] getName]}]
      set fields "[$inst getName] [[$iterm getMTerm] getName] [$iterm getIoType] $net"
      set shapes [$iterm getGeometries]
      if {![llength $shapes]} {
        puts $pin_file "$fields -"
      }
      foreach shape $shapes {
        lassign $shape layer box
        puts $pin_file "$fields [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
  }
}
close $pin_file

# kinds: logic by role, flops by their clock, ties by value
proc kind_of {role inst} {
  switch -glob $role {
    inv* { return inv }
    flop* { return "flop [clock_root $inst]" }
    tie_* { return [expr {[[$inst getMaster] getName] eq "sg13g2_tiehi" ? "tie high" : "tie low"}] }
    default { return $role }
  }
}

# A change uses a spare by freeing an input from its tie or loading its output: a logic cell at any
# pin, a flop at its data or reset pin, a gate at its enable, and a diode once its pin is joined.
proc is_used {role inst} {
  switch -glob $role {
    tie_* { return 0 }
    flop* { return [expr {![tied [$inst findITerm D]] || ![tied [$inst findITerm RESET_B]]}] }
    gate { return [expr {![tied [$inst findITerm GATE]]}] }
    diode { return [expr {[[$inst findITerm A] getNet] ne "NULL"}] }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    if {[$iterm isOutputSignal] && [has_load [$iterm getNet]]} { return 1 }
    if {[$iterm isInputSignal] && ![tied $iterm]} { return 1 }
  }
  return 0
}
set count [dict create]
set area [dict create]
set places [dict create]
set in_cluster [dict create]
set used [dict create]
set used_count [dict create]
dict for {index cells} $clusters {
  dict for {role inst} $cells {
    set kind [kind_of $role $inst]
    dict incr count $kind
    dict set area $kind [expr {([dict exists $area $kind] ? [dict get $area $kind] : 0.0) + [area_of $inst]}]
    dict set in_cluster $index $kind 1
    if {[is_used $role $inst]} {
      dict set used [$inst getName] [list $kind $index $role]
      dict incr used_count $kind
    } else {
      dict lappend places $kind [center $inst]
    }
  }
}
set spare_area 0.0
set spare_cells 0
set report [open $flow_dir/spares.txt w]
proc say {text} {
  global report
  puts $text
  puts $report $text
}
say [format "%-12s %6s %10s %8s" kind cells "area um2" "share %"]
foreach kind [lsort [dict keys $count]] {
  set spare_area [expr {$spare_area + [dict get $area $kind]}]
  incr spare_cells [dict get $count $kind]
  say [format "%-12s %6d %10.1f %8.3f" $kind [dict get $count $kind] [dict get $area $kind] [expr {100 * [dict get $area $kind] / $function_area}]]
}
set share [expr {100 * $spare_area / $function_area}]
say [format "%-12s %6d %10.1f %8.3f" total $spare_cells $spare_area $share]
say [format "clusters %d; function %d cells, %.0f um2 of standard cells, %.0f um2 without ties, buffers, diodes and lockup latches" \
  [dict size $clusters] $function_cells $function_area $netlist_area]
set netlist_share [expr {100 * $spare_area / $netlist_area}]
say [format "spares %.2f%% of the function's standard-cell area, %.2f%% of it without ties, buffers, diodes and lockups" $share $netlist_share]
foreach figure [list $share $netlist_share] {
  if {$figure < $share_low || $figure > $share_high} {
    fail [format "spares take %.2f%% of a figure of the function's standard-cell area, outside %.1f to %.1f%%" $figure $share_low $share_high]
  }
}

# used spares by kind and cluster, with the pins that each drives
if {![dict size $used]} {
  say "no spare is used"
} else {
  say ""
  say [format "%-12s %6s %6s" kind used free]
  foreach kind [lsort [dict keys $count]] {
    if {[string match tie* $kind]} continue
    set taken [expr {[dict exists $used_count $kind] ? [dict get $used_count $kind] : 0}]
    say [format "%-12s %6d %6d" $kind $taken [expr {[dict get $count $kind] - $taken}]]
  }
  say ""
  say [format "%-12s %7s %8s %8s  %s" kind cluster "x um" "y um" drives]
  set rows {}
  dict for {name entry} $used {
    lappend rows [list {*}$entry $name]
  }
  foreach row [lsort -index 0 [lsort -integer -index 1 $rows]] {
    lassign $row kind index role name
    set inst [$block findInst $name]
    set driven {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm getSigType] ne "SIGNAL" || ![$iterm isOutputSignal] || $net eq "NULL"} continue
      foreach load [input_loads $net] {
        lappend driven [[$load getInst] getName]/[[$load getMTerm] getName]
      }
      foreach bterm [$net getBTerms] {
        lappend driven [$bterm getName]
      }
    }
    if {$role eq "diode"} {
      set driven [list "on [[[$inst findITerm A] getNet] getName]"]
    }
    lassign [center $inst] x y
    say [format "%-12s %7d %8.1f %8.1f  %s" $kind $index [expr {$x / double($units)}] [expr {$y / double($units)}] \
      [expr {[llength $driven] ? [join $driven ", "] : "nothing"}]]
  }
}

# reach: from each register to the nearest free spare of every kind that each cluster held, a flop on
# the register's own clock. The kinds are taken from every spare, used ones included, so that a kind
# that a change used up in some clusters is still measured.
set common {}
foreach kind [dict keys $count] {
  if {[string match tie* $kind] || [string match flop* $kind]} continue
  set everywhere 1
  dict for {index kinds} $in_cluster {
    if {![dict exists $kinds $kind]} { set everywhere 0 }
  }
  if {$everywhere} { lappend common $kind }
}
lappend common "flop clk" "flop hclk"
# a register's clock port, looked up once
proc clock_of {inst} {
  if {![info exists ::register_clock($inst)]} {
    set ::register_clock($inst) "flop [clock_root $inst]"
  }
  return $::register_clock($inst)
}

say ""
say [format "reach from %d registers, um (Manhattan, centre to centre)" [llength $registers]]
say [format "%-12s %8s %8s %9s  %s" kind maximum "99th" registers "worst register"]
foreach kind [lsort $common] {
  if {![dict exists $places $kind]} {
    fail "no free spare $kind is left"
    continue
  }
  set distances {}
  set worst -1
  foreach register $registers {
    if {[string match flop* $kind]} {
      if {[clock_of $register] ne $kind} continue
    }
    lassign [center $register] x y
    set nearest ""
    foreach place [dict get $places $kind] {
      lassign $place spare_x spare_y
      set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
      if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
    }
    set nearest [expr {$nearest / double($units)}]
    lappend distances $nearest
    if {$nearest > $worst} {
      set worst $nearest
      set worst_register [$register getName]
    }
  }
  if {![llength $distances]} {
    fail "no register for the reach to a spare $kind"
    continue
  }
  set sorted [lsort -real $distances]
  set p99 [lindex $sorted [expr {int(ceil(0.99 * [llength $sorted])) - 1}]]
  say [format "%-12s %8.1f %8.1f %9d  %s" $kind $worst $p99 [llength $distances] $worst_register]
  if {$worst > $max_reach} {
    fail [format "a register lies %.1f um from the nearest spare %s (%s), beyond %.0f um" $worst $kind $worst_register $max_reach]
  }
}

# connections of free spares: inputs tied, outputs open, flops on the tree and in the chains
set tie_loads [dict create]
set tied_pins 0
dict for {index cells} $clusters {
  dict for {role inst} $cells {
    set name [$inst getName]
    set master [[$inst getMaster] getName]

    # A used logic cell must drive a load, and each input must stay on its tie or move to a driven
    # net, so that a spare left half freed fails. A used diode must sit on a driven net. A used flop
    # or gate fails, because no change has needed one and its rules for the tree and chains are unset.
    if {[dict exists $used $name]} {
      switch -glob $role {
        flop* - gate {
          fail "$name is a used spare [kind_of $role $inst], for which the report holds no rule"
        }
        diode {
          set net [[$inst findITerm A] getNet]
          if {![driven $net]} { fail "$name/A is on [$net getName], which nothing drives" }
        }
        default {
          foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ne "SIGNAL"} continue
            set pin [[$iterm getMTerm] getName]
            set net [$iterm getNet]
            if {[$iterm isOutputSignal]} {
              if {![has_load $net]} { fail "$name is used, but $pin drives nothing" }
            } elseif {$net eq "NULL"} {
              fail "$name/$pin is open on a used spare"
            } elseif {![driven $net]} {
              fail "$name/$pin is on [$net getName], which nothing drives"
            }
          }
        }
      }
      continue
    }

    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ne "SIGNAL"} continue
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {[$iterm isOutputSignal]} {
        set loads [input_loads $net]
        if {[string match tie_* $role]} {
          foreach load $loads {
            if {![string match eco_spare_${index}_* [[$load getInst] getName]]} {
              fail "$name drives [[$load getInst] getName] outside its cluster"
            }
          }
          if {[llength $loads] > $spare_tie_fanout} {
            fail "$name drives [llength $loads] pins, over $spare_tie_fanout"
          }
          continue
        }
        if {[string match flop* $role]} {
          foreach load [final_loads $net] {
            set other [$load getInst]
            set load_pin [[$load getMTerm] getName]
            if {!($load_pin eq "SCD" || ([[$other getMaster] getName] eq $lockup_master && $load_pin eq "D"))} {
              fail "$name/$pin drives [$other getName]/$load_pin, not the next scan input"
            }
          }
          if {$net ne "NULL" && [llength [$net getBTerms]]} {
            fail "$name/$pin drives a port"
          }
          continue
        }
        if {$role eq "gate"} {
          continue
        }
        if {[llength $loads] || ($net ne "NULL" && [llength [$net getBTerms]])} {
          fail "$name/$pin drives a load"
        }
        continue
      }
      if {![$iterm isInputSignal]} continue
      set wanted ""
      switch -glob $role {
        flop* {
          switch $pin {
            D { set wanted tie }
            RESET_B { set wanted sg13g2_tiehi }
            SCE { set wanted scan_en }
            CLK { set wanted clock }
            SCD { set wanted chain }
          }
        }
        gate {
          switch $pin {
            GATE { set wanted sg13g2_tiehi }
            SCE { set wanted scan_en }
            CLK { set wanted clock }
          }
        }
        diode {
          if {$net ne "NULL"} { fail "$name/$pin is connected" }
          continue
        }
        default { set wanted tie }
      }
      switch $wanted {
        tie - sg13g2_tiehi {
          set source [driver_of $net]
          if {$source eq "" || ![string match sg13g2_tie* [[$source getMaster] getName]]
              || ($wanted eq "sg13g2_tiehi" && [[$source getMaster] getName] ne "sg13g2_tiehi")} {
            fail "$name/$pin is not tied[expr {$wanted eq "sg13g2_tiehi" ? " high" : ""}]"
          } else {
            incr tied_pins
          }
        }
        scan_en {
          lassign [trace_back $iterm] port inversions
          if {$port ne "scan_en" || $inversions % 2} { fail "$name/$pin does not come from scan_en" }
        }
        clock {
          set root [clock_root $inst]
          set expected [expr {$role eq "flop_hclk" ? "hclk" : "clk"}]
          if {$root ne $expected} { fail "$name is clocked from '$root', not $expected" }
        }
        chain {
          if {$net eq "NULL"} { fail "$name/$pin is open, not in a chain" }
        }
        default {
          fail "$name/$pin of $master has no rule"
        }
      }
    }
  }
}
say ""
say "tied spare pins $tied_pins"

# no chain ends on a spare
for {set index 0} {$index < $scan_chains} {incr index} {
  set net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set last ""
  for {set depth 0} {$depth < 16} {incr depth} {
    set source [driver_of $net]
    if {$source eq ""} break
    if {[regexp {^sg13g2_(buf|dlygate)} [[$source getMaster] getName]]} {
      set net [[$source findITerm A] getNet]
      continue
    }
    set last $source
    break
  }
  if {$last eq ""} {
    fail "scan_out\[$index\] has no flop behind it"
  } elseif {[string match eco_spare_* [$last getName]]} {
    fail "chain $index ends on the spare flop [$last getName]"
  }
}
close $report

# picture: macros, regions and the clusters, those with a flop on hclk in blue and those with a
# clock gate outlined, each drawn 16 um square so that it shows at the block's scale
set boxes [open $flow_dir/spares.boxes w]
proc um {value} {
  global units
  format %.2f [expr {$value / double($units)}]
}
set die [$block getDieArea]
puts $boxes "frame #000000 [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]"
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  puts $boxes "box #c0c0c0 [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    puts $boxes "frame #808080 [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
  }
}
set half [expr {8 * $units}]
dict for {index cells} $clusters {
  lassign [center [dict get $cells nand2]] x y
  set colour [expr {[dict exists $cells flop_hclk] ? "#2060e0" : "#e03020"}]
  set corners "[um [expr {$x - $half}]] [um [expr {$y - $half}]] [um [expr {$x + $half}]] [um [expr {$y + $half}]]"
  puts $boxes "box $colour $corners"
  if {[dict exists $cells gate]} {
    puts $boxes "frame #000000 $corners"
  }
}
close $boxes

if {[llength $failures]} {
  error "spare_report: [llength $failures] failures"
}
puts "spare_report: pass"
