# The vote loop's fan-out nets (the count bits into the bins and the peak, the bin index and its
# decodes into the read mux) are found by query and given buffer trees from their loads' places,
# at most two buffers deep. Left to the placer's repair they became strings of up to ten buffers
# (route_17). The trees stay dont_touch, and check_vote_trees fails a stage that splits one.
# A scan input on such a net is split off behind a buffer of its own, so that hold repair can pad
# the shift path without deepening the tree.

set vote_tree_prefix vote_tree_
set vote_tree_fanout 8
# A net that needs at most this many buffers when the driver also takes the loads nearest to it
# gets one level so; others get groups of vote_tree_fanout, and a second level beside the driver
# where the groups are too many for it or the loads lie over vote_tree_reach um apart.
set vote_tree_direct_leaves 2
set vote_tree_reach 120.0
# buffers by level, made one size larger in rounds while their output slew at the slow corner is
# over vote_tree_slew (ns)
set vote_tree_leaf sg13g2_buf_2
set vote_tree_root sg13g2_buf_4
set vote_tree_scan sg13g2_buf_1
set vote_tree_slew 0.15
set vote_tree_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
# the share of the way from the driver to its group's middle at which a second-level buffer stands
set vote_tree_root_step 0.25

proc vote_tree_is_buffer {inst} {
  regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]
}

# pins of scan paths: a scan flop's scan data input and a lockup latch's data input
proc vote_tree_is_scan_pin {iterm} {
  global lockup_master
  set master [[$iterm getInst] getMaster]
  set pin [[$iterm getMTerm] getName]
  expr {$pin eq "SCD" || ([$master getName] eq $lockup_master && $pin eq "D")}
}

proc vote_tree_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc vote_tree_drives_port {inst} {
  set out [[$inst findITerm X] getNet]
  expr {$out ne "NULL" && [llength [$out getBTerms]] > 0}
}

proc vote_tree_inputs {net} {
  lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }
}

# the pins that a net serves through buffers, as {functional scan buffers depth}: functional and
# scan load pins, each functional one with the buffers between the net and it as a list
proc vote_tree_loads {net} {
  set functional {}
  set scan {}
  set buffers {}
  set stack [list [list $net {}]]
  while {[llength $stack]} {
    lassign [lindex $stack end] current path
    set stack [lrange $stack 0 end-1]
    foreach iterm [vote_tree_inputs $current] {
      set inst [$iterm getInst]
      if {[vote_tree_is_scan_pin $iterm]} {
        lappend scan [list $iterm $path]
      } elseif {[vote_tree_is_buffer $inst]} {
        lappend buffers $inst
        set out [[$inst findITerm X] getNet]
        if {$out ne "NULL"} {
          lappend stack [list $out [concat $path [list $inst]]]
        }
      } else {
        lappend functional [list $iterm $path]
      }
    }
  }
  list $functional $scan $buffers
}

# the loop registers of each column, as a dict of column -> {loop registers, index registers}
proc vote_tree_registers {} {
  set block [ord::get_db_block]
  set columns [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {column\\?\[(\d+)\\?\]\.u_column\.(bin_count|peak_count|peak_bin|vote_bin)} [$inst getName] -> column kind]} {
      dict lappend columns $column [list $kind $inst]
    }
  }
  return $columns
}

# The fan-out nets of the vote loop, by column: a dict of column -> list of root nets, a root being
# a net driven by anything but a buffer.
proc vote_tree_roots {} {
  global vote_tree_fanout
  set found [dict create]
  dict for {column registers} [vote_tree_registers] {
    set stack {}
    set index_roots {}
    foreach entry $registers {
      lassign $entry kind inst
      if {$kind eq "vote_bin"} {
        set q [$inst findITerm Q]
        if {$q ne "NULL" && [$q getNet] ne "NULL"} { lappend index_roots [$q getNet] }
      } else {
        set d [$inst findITerm D]
        if {$d ne "NULL" && [$d getNet] ne "NULL"} { lappend stack [$d getNet] }
      }
    }
    array unset seen
    set roots {}
    while {[llength $stack]} {
      set net [lindex $stack end]
      set stack [lrange $stack 0 end-1]
      # up through buffers to the root
      while {1} {
        set driver [vote_tree_driver $net]
        if {$driver eq "" || ![vote_tree_is_buffer [$driver getInst]]} break
        set net [[[$driver getInst] findITerm A] getNet]
      }
      if {[info exists seen($net)]} continue
      set seen($net) 1
      if {[$net getSigType] ne "SIGNAL" || $driver eq ""} continue
      lassign [vote_tree_loads $net] functional
      if {[llength $functional] > $vote_tree_fanout} { lappend roots $net }
      set inst [$driver getInst]
      if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend stack [$iterm getNet] }
      }
    }
    foreach net $index_roots {
      if {$net ni $roots} { lappend roots $net }
    }
    if {![llength $roots]} {
      error "vote_trees: no fan-out net found in column $column"
    }
    dict set found $column $roots
  }
  if {[dict size $found] < 2} {
    error "vote_trees: [dict size $found] columns found"
  }
  return $found
}

proc vote_tree_xy {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list $x $y
}

# items {object x y} in count groups of nearly equal size by halving along the longer side
proc vote_tree_split {items count} {
  if {$count <= 1 || [llength $items] <= 1} { return [list $items] }
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$dx >= $dy ? 1 : 2}] $items]
  set first [expr {$count / 2}]
  set cut [expr {int(round([llength $items] * double($first) / $count))}]
  concat [vote_tree_split [lrange $sorted 0 $cut-1] $first] [vote_tree_split [lrange $sorted $cut end] [expr {$count - $first}]]
}

proc vote_tree_middle {items} {
  set n [llength $items]
  set x 0.0
  set y 0.0
  foreach item $items {
    set x [expr {$x + [lindex $item 1]}]
    set y [expr {$y + [lindex $item 2]}]
  }
  list [expr {round($x / $n)}] [expr {round($y / $n)}]
}

# a buffer of the given cell at x y (database units) from the net in to the pins
proc vote_tree_buffer {name cell in pins x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set inst [odb::dbInst_create $block $master $name]
  set out [odb::dbNet_create $block ${name}_net]
  $out setSigType SIGNAL
  foreach pin $pins {
    $pin disconnect
    $pin connect $out
  }
  [$inst findITerm A] connect $in
  [$inst findITerm X] connect $out
  set core [$block getCoreArea]
  set x [expr {min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Marks the fan-out nets and their drivers before placement, so that the placer's repair neither
# buffers nor copies them.
proc protect_vote_nets {} {
  set count 0
  dict for {column roots} [vote_tree_roots] {
    foreach net $roots {
      $net setDoNotTouch 1
      [[vote_tree_driver $net] getInst] setDoNotTouch 1
      incr count
    }
  }
  puts "vote trees: $count fan-out nets kept from the placer's repair"
  return $count
}

# The bin index registers stand among the loads of their outputs, held there through the next
# global placement. The placer drew some toward the vote head that feeds them, 700 um from the
# column, and their output nets keep no repair.
proc place_index_registers {} {
  set moved 0
  dict for {column registers} [vote_tree_registers] {
    foreach entry $registers {
      lassign $entry kind inst
      if {$kind ne "vote_bin"} continue
      set q [$inst findITerm Q]
      if {$q eq "NULL" || [$q getNet] eq "NULL"} continue
      lassign [vote_tree_loads [$q getNet]] functional
      if {![llength $functional]} continue
      set points [lmap entry $functional { concat [lindex $entry 0] [vote_tree_xy [lindex $entry 0]] }]
      lassign [vote_tree_middle $points] x y
      set master [$inst getMaster]
      $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
      $inst setPlacementStatus FIRM
      lappend ::vote_index_registers $inst
      incr moved
    }
  }
  puts "vote trees: $moved bin index registers placed among their loads"
}

# Builds the trees from the loads' places; returns the number of buffers.
proc build_vote_trees {} {
  global vote_tree_prefix vote_tree_fanout vote_tree_direct_leaves vote_tree_reach vote_tree_leaf vote_tree_root vote_tree_scan \
    vote_tree_slew vote_tree_sizes vote_tree_root_step
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set serial 0
  set trees 0
  set tree_buffers {}
  set scan_buffers 0
  set depth_two 0
  set removed 0
  set drivers {}
  # the marks of the placement come off while the trees are built, and go on again at the end
  set all_roots [vote_tree_roots]
  dict for {column roots} $all_roots {
    foreach net $roots {
      $net setDoNotTouch 0
      [[vote_tree_driver $net] getInst] setDoNotTouch 0
    }
  }
  dict for {column roots} $all_roots {
    foreach net $roots {
      $net setDoNotTouch 0
      # buffers that the placer's repair put on a net that became a fan-out net there go first
      # A port's buffer stays, as on a scan chain's end flop, and takes a place at the driver.
      lassign [vote_tree_loads $net] functional scan buffers
      set driver [vote_tree_driver $net]
      set port_buffers [lmap inst $buffers { expr {[vote_tree_drives_port $inst] ? $inst : [continue]} }]
      set buffers [lmap inst $buffers { expr {$inst in $port_buffers ? [continue] : $inst} }]
      if {[llength $buffers]} {
        remove_buffers [get_cells [lmap inst $buffers { $inst getName }]]
        incr removed [llength $buffers]
        # the root is found again from its driver, in case the removal kept a buffer's output net
        set net [$driver getNet]
        $net setDoNotTouch 0
        lassign [vote_tree_loads $net] functional scan buffers
      }
      lassign [vote_tree_xy $driver] driver_x driver_y
      # scan inputs apart
      if {[llength $scan]} {
        set pins [lmap entry $scan { lindex $entry 0 }]
        lassign [vote_tree_xy [lindex $pins 0]] x y
        set name ${vote_tree_prefix}scan_[incr serial]
        vote_tree_buffer $name $vote_tree_scan $net $pins $x $y
        incr scan_buffers
      }
      set loads [lmap entry $functional { concat [lindex $entry 0] [vote_tree_xy [lindex $entry 0]] }]
      set slots [expr {$vote_tree_fanout - ([llength $scan] ? 1 : 0) - [llength $port_buffers]}]
      set count [llength $loads]
      if {$count > $slots} {
        # one level where the driver can take the buffers and the loads nearest to it
        set leaves_needed [expr {($count - $slots + $vote_tree_fanout - 2) / ($vote_tree_fanout - 1)}]
        if {$leaves_needed <= $vote_tree_direct_leaves} {
          set direct [expr {max(0, $count - $vote_tree_fanout * $leaves_needed)}]
          set by_distance [lsort -integer -index 3 [lmap item $loads {
            list {*}$item [expr {abs([lindex $item 1] - $driver_x) + abs([lindex $item 2] - $driver_y)}]
          }]]
          set buffered [lmap item [lrange $by_distance $direct end] { lrange $item 0 2 }]
          foreach group [vote_tree_split $buffered $leaves_needed] {
            lassign [vote_tree_middle $group] x y
            set name ${vote_tree_prefix}[incr serial]
            lappend tree_buffers [vote_tree_buffer $name $vote_tree_leaf $net [lmap item $group { lindex $item 0 }] $x $y]
          }
        } else {
          set leaves {}
          foreach group [vote_tree_split $loads [expr {($count + $vote_tree_fanout - 1) / $vote_tree_fanout}]] {
            lassign [vote_tree_middle $group] x y
            set name ${vote_tree_prefix}[incr serial]
            set leaf [vote_tree_buffer $name $vote_tree_leaf $net [lmap item $group { lindex $item 0 }] $x $y]
            lappend tree_buffers $leaf
            lappend leaves [list [$leaf findITerm A] $x $y]
          }
          set xs [lmap item $loads { lindex $item 1 }]
          set ys [lmap item $loads { lindex $item 2 }]
          set reach [expr {([tcl::mathfunc::max {*}$xs $driver_x] - [tcl::mathfunc::min {*}$xs $driver_x] \
            + [tcl::mathfunc::max {*}$ys $driver_y] - [tcl::mathfunc::min {*}$ys $driver_y]) / double($units)}]
          if {[llength $leaves] > $slots || $reach > $vote_tree_reach} {
            foreach group [vote_tree_split $leaves [expr {([llength $leaves] + $vote_tree_fanout - 1) / $vote_tree_fanout}]] {
              lassign [vote_tree_middle $group] x y
              set x [expr {round($driver_x + $vote_tree_root_step * ($x - $driver_x))}]
              set y [expr {round($driver_y + $vote_tree_root_step * ($y - $driver_y))}]
              set name ${vote_tree_prefix}[incr serial]
              lappend tree_buffers [vote_tree_buffer $name $vote_tree_root $net [lmap item $group { lindex $item 0 }] $x $y]
            }
            incr depth_two
          }
        }
      } else {
        # loads apart from the driver take one strong buffer beside it
        set xs [lmap item $loads { lindex $item 1 }]
        set ys [lmap item $loads { lindex $item 2 }]
        set reach [expr {([tcl::mathfunc::max {*}$xs $driver_x] - [tcl::mathfunc::min {*}$xs $driver_x] \
          + [tcl::mathfunc::max {*}$ys $driver_y] - [tcl::mathfunc::min {*}$ys $driver_y]) / double($units)}]
        if {$count && $reach > $vote_tree_reach} {
          lassign [vote_tree_middle $loads] x y
          set x [expr {round($driver_x + $vote_tree_root_step * ($x - $driver_x))}]
          set y [expr {round($driver_y + $vote_tree_root_step * ($y - $driver_y))}]
          set name ${vote_tree_prefix}[incr serial]
          lappend tree_buffers [vote_tree_buffer $name $vote_tree_root $net [lmap item $loads { lindex $item 0 }] $x $y]
        }
      }
      lappend drivers [$driver getInst]
      incr trees
    }
  }

  # sizes from the loads: one size up while the output slew at the slow corner is over the limit
  set upsized 0
  for {set round 0} {$round < 4} {incr round} {
    estimate_parasitics -placement
    set weak {}
    foreach inst $tree_buffers {
      set size [lsearch -exact $vote_tree_sizes [[$inst getMaster] getName]]
      if {$size < 0 || $size == [llength $vote_tree_sizes] - 1} continue
      if {[get_property [get_pins [$inst getName]/X] slew_max] > $vote_tree_slew} {
        lappend weak [list $inst [lindex $vote_tree_sizes $size+1]]
      }
    }
    # a driver takes the next size of its kind, where the library has one
    foreach inst $drivers {
      if {![regexp {^(.*_)(\d+)$} [[$inst getMaster] getName] -> kind size]} continue
      set stronger ""
      foreach next {2 4 8} {
        if {$next > $size && [[ord::get_db] findMaster $kind$next] ne "NULL"} { set stronger $kind$next; break }
      }
      if {$stronger eq "" || [llength [lmap pattern $::dont_use { expr {[string match $pattern $stronger] ? 1 : [continue]} }]]} continue
      set output [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
      set slew 0.0
      foreach iterm [vote_tree_inputs [$output getNet]] {
        set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        if {[llength $pin]} { set slew [expr {max($slew, [get_property $pin slew_max])}] }
      }
      if {$slew > $vote_tree_slew} {
        lappend weak [list $inst $stronger]
      }
    }
    if {![llength $weak]} break
    foreach entry $weak {
      lassign $entry inst stronger
      replace_cell [get_cells [$inst getName]] $stronger
      incr upsized
    }
  }

  # the trees are left alone from here on
  dict for {column roots} [vote_tree_roots] {
    foreach net $roots {
      vote_tree_protect $net
    }
  }
  puts "vote trees: $trees fan-out nets, [llength $tree_buffers] tree buffers ($depth_two nets with two levels), $scan_buffers scan inputs split off, $upsized buffers sized up, $removed buffers of the placer's repair removed"
  llength $tree_buffers
}

# dont_touch on a root net, its tree's buffers and their nets
proc vote_tree_protect {net} {
  $net setDoNotTouch 1
  [[vote_tree_driver $net] getInst] setDoNotTouch 1
  lassign [vote_tree_loads $net] functional scan buffers
  foreach entry $functional {
    foreach inst [lindex $entry 1] {
      $inst setDoNotTouch 1
      [[$inst findITerm X] getNet] setDoNotTouch 1
    }
  }
  # the scan buffer stays on the root, its own net open to hold repair
  foreach entry $scan {
    set path [lindex $entry 1]
    if {[llength $path]} { [lindex $path 0] setDoNotTouch 1 }
  }
}

# Fails where a fan-out net of the loop has a functional load behind more than two buffers, behind
# a buffer that the trees did not place, or behind a tree net over the fanout limit, or where a
# tree's net or buffer lost its dont_touch. Writes each column's trees to FILE.
proc check_vote_trees {stage file} {
  global vote_tree_prefix vote_tree_fanout
  set faults {}
  set report [open $file w]
  puts $report "column\tnets\tbuffers\tdeepest\tfunctional_loads\tscan_loads"
  set total_nets 0
  set total_buffers 0
  dict for {column roots} [vote_tree_roots] {
    set deepest 0
    set buffers_of_column 0
    set loads_of_column 0
    set scan_of_column 0
    foreach net $roots {
      lassign [vote_tree_loads $net] functional scan buffers
      set tree {}
      foreach entry $functional {
        lassign $entry iterm path
        set deepest [expr {max($deepest, [llength $path])}]
        if {[llength $path] > 2} {
          lappend faults "[$net getName] reaches [[$iterm getInst] getName]/[[$iterm getMTerm] getName] through [llength $path] buffers"
        }
        foreach inst $path {
          if {![string match ${vote_tree_prefix}* [$inst getName]]} {
            lappend faults "[$net getName] is split by [$inst getName]"
          } elseif {![$inst isDoNotTouch] || ![[[$inst findITerm X] getNet] isDoNotTouch]} {
            lappend faults "[$inst getName] on [$net getName] is not kept from repair"
          }
          dict set tree $inst 1
        }
      }
      if {![$net isDoNotTouch]} {
        lappend faults "[$net getName] is not kept from repair"
      }
      foreach check [concat [list $net] [lmap inst [dict keys $tree] { [$inst findITerm X] getNet }]] {
        if {[llength [vote_tree_inputs $check]] > $vote_tree_fanout} {
          lappend faults "[$check getName] has [llength [vote_tree_inputs $check]] loads"
        }
      }
      incr buffers_of_column [dict size $tree]
      incr loads_of_column [llength $functional]
      incr scan_of_column [llength $scan]
    }
    puts $report "$column\t[llength $roots]\t$buffers_of_column\t$deepest\t$loads_of_column\t$scan_of_column"
    incr total_nets [llength $roots]
    incr total_buffers $buffers_of_column
  }
  close $report
  set faults [lsort -unique $faults]
  if {[llength $faults]} {
    error "$stage: [llength $faults] faults of the vote loop's fan-out trees, such as\n  [join [lrange $faults 0 9] "\n  "]"
  }
  puts "$stage: vote trees whole, $total_nets fan-out nets and $total_buffers tree buffers, at most two buffers to any functional load"
}

# Each column's area, the bounding box of its bin flops, written to FILE as column, x0 y0 x1 y1 and
# span (half perimeter) in um.
proc report_vote_columns {stage file} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set boxes [dict create]
  foreach inst [$block getInsts] {
    if {![regexp {column\\?\[(\d+)\\?\]\.u_column\.bin_count} [$inst getName] -> column]} continue
    set b [$inst getBBox]
    if {[dict exists $boxes $column]} {
      lassign [dict get $boxes $column] x0 y0 x1 y1
      dict set boxes $column [list [expr {min($x0, [$b xMin])}] [expr {min($y0, [$b yMin])}] [expr {max($x1, [$b xMax])}] [expr {max($y1, [$b yMax])}]]
    } else {
      dict set boxes $column [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
    }
  }
  set report [open $file w]
  puts $report "column\tx0\ty0\tx1\ty1\tspan_um"
  set widest 0.0
  foreach column [lsort -integer [dict keys $boxes]] {
    lassign [lmap value [dict get $boxes $column] { expr {$value / double($units)} }] x0 y0 x1 y1
    set span [expr {$x1 - $x0 + $y1 - $y0}]
    set widest [expr {max($widest, $span)}]
    puts $report [format "%s\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f" $column $x0 $y0 $x1 $y1 $span]
  }
  close $report
  puts [format "%s: %d columns, widest span of bin flops %.1f um" $stage [dict size $boxes] $widest]
}

proc release_index_registers {} {
  foreach inst $::vote_index_registers {
    $inst setPlacementStatus PLACED
  }
}
