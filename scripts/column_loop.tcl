# run from the project's root; FLOW_DIR names the build folder, CHECK_STAGE the stage (place),
# SPEF_SLOW and SPEF_FAST the extracted parasitics where there are any
set stage_input [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "place"}]
set sdc_mode func
source flow/open.tcl
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

if {[info exists ::env(SPEF_SLOW)]} {
  foreach corner $corners {
    read_spef -corner $corner $::env(SPEF_[string toupper $corner])
  }
  with_output_to_variable annotation { report_parasitic_annotation }
  if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] || $partial} {
    error "column_loop: the parasitics do not fit this layout\n$annotation"
  }
} elseif {$stage_input in {place cts}} {
  estimate_parasitics -placement
} else {
  estimate_parasitics -global_routing
}

# groups in chain order: the vote head, the columns, pass_control and segment_out
set columns 0
while {[llength [get_cells -quiet "gen_column?${columns}?.u_column.*"]]} { incr columns }
if {$columns < 2} {
  error "column_loop: $columns slope columns found"
}
set groups [list head u_vote_head.*]
for {set column 0} {$column < $columns} {incr column} {
  lappend groups $column "gen_column?${column}?.u_column.*"
}
lappend groups pass u_pass_control.* segment u_segment_out.*

dict for {group pattern} $groups {
  set cells($group) [get_cells $pattern]
  set count 0
  set sum_x 0.0
  set sum_y 0.0
  foreach cell $cells($group) {
    set inst [$block findInst [get_full_name $cell]]
    if {$inst eq "NULL"} {
      error "column_loop: [get_full_name $cell] is not in the layout"
    }
    set group_of($inst) $group
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
  if {!$count} {
    error "column_loop: no cell matches $pattern"
  }
  set centre($group) [list [expr {$sum_x / $count / $units}] [expr {$sum_y / $count / $units}]]
}

# routed length where the net has wires, else the half perimeter of its pins
proc net_length {net} {
  global block units
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    return [expr {[$wire getLength] / double($units)}]
  }
  set box [odb::Rect]
  $box mergeInit
  foreach iterm [$net getITerms] { $box merge [$iterm getBBox] }
  foreach bterm [$net getBTerms] { $box merge [$bterm getBBox] }
  expr {([$box dx] + [$box dy]) / double($units)}
}

# each link: the worst path into every data pin of the next group
set links {}
set order [dict keys $groups]
for {set index 0} {$index < [llength $order] - 2} {incr index} {
  lappend links [lindex $order $index] [lindex $order $index+1]
}
lappend links [expr {$columns - 1}] segment

set rows {}
set loop_length 0.0
foreach {from to} $links {
  set ends [get_pins -of_objects $cells($to) -filter "lib_pin_name == D"]
  lassign $centre($from) x0 y0
  lassign $centre($to) x1 y1
  set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  if {$to ne "segment"} { set loop_length [expr {$loop_length + $distance}] }
  foreach corner $corners {
    set paths [find_timing_paths -from $cells($from) -to $ends -path_delay max -corner $corner \
      -group_path_count [llength $ends] -endpoint_path_count 1]
    if {![llength $paths]} {
      error "column_loop: no path from $from to $to at $corner"
    }
    set worst($corner) [tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]]
    if {$corner eq "slow"} {
      set worst_path [lindex [lsort -real -index 0 [lmap path $paths { list [get_property $path slack] $path }]] 0 1]
      set points [get_property $worst_path points]
      set ends_at {}
      foreach point [list [lindex $points 0] [lindex $points end]] {
        set box [[$block findInst [get_full_name [get_cells -of_objects [get_property $point pin]]]] getBBox]
        lappend ends_at [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
      }
      lassign $ends_at start_x start_y end_x end_y
      set reach [expr {abs($end_x - $start_x) + abs($end_y - $start_y)}]
      set longest 0.0
      set longest_net ""
      foreach path $paths {
        foreach point [get_property $path points] {
          set pin [get_property $point pin]
          if {[get_property $pin direction] ne "output"} continue
          set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
          if {$net eq "NULL"} continue
          set length [net_length $net]
          if {$length > $longest} {
            set longest $length
            set longest_net [$net getName]
          }
        }
      }
      set endpoints [llength $paths]
    }
  }
  set line [format "%-7s -> %-7s  centres %6.1f um apart, worst path %6.1f um, longest net %6.1f um, setup slack %6.3f ns slow, %6.3f ns fast (%d ends; %s)" \
    $from $to $distance $reach $longest $worst(slow) $worst(fast) $endpoints $longest_net]
  puts "column link: $line"
  lappend rows [list $from $to $distance $reach $longest $worst(slow) $worst(fast)]
}
puts [format "column loop: %.0f um from the head through every column to pass_control" $loop_length]

set suffix [expr {$stage_input eq "place" ? "" : "_$stage_input"}]

# picture: macros and other cells in grey, each group in a colour of its own, links as L-shaped wires
set palette {#1f77b4 #ff7f0e #2ca02c #d62728 #9467bd #8c564b #e377c2 #17becf #bcbd22 #7f7f7f #aec7e8 #ffbb78
  #98df8a #ff9896 #c5b0d5 #c49c94 #f7b6d2 #9edae5 #dbdb8d #393b79}
set colour(head) #000000
set colour(pass) #ff00ff
set colour(segment) #00a0a0
for {set column 0} {$column < $columns} {incr column} {
  set colour($column) [lindex $palette [expr {$column % [llength $palette]}]]
}
proc microns_box {box} {
  global units
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { format %.2f [expr {$value / double($units)}] }
}
set picture [open $flow_dir/columns$suffix.boxes w]
puts $picture "frame #000000 [microns_box [$block getDieArea]]"
set coloured {}
foreach inst [$block getInsts] {
  set box [microns_box [$inst getBBox]]
  if {[[$inst getMaster] isBlock]} {
    puts $picture "box #b0b0b0 $box"
  } elseif {[info exists group_of($inst)]} {
    lappend coloured "box $colour($group_of($inst)) $box"
  } else {
    puts $picture "box #e4e4e4 $box"
  }
}
puts $picture [join $coloured \n]
foreach {from to} $links {
  lassign $centre($from) x0 y0
  lassign $centre($to) x1 y1
  puts $picture [format "box #000000 %.1f %.1f %.1f %.1f" [expr {min($x0, $x1)}] [expr {$y0 - 1.5}] [expr {max($x0, $x1)}] [expr {$y0 + 1.5}]]
  puts $picture [format "box #000000 %.1f %.1f %.1f %.1f" [expr {$x1 - 1.5}] [expr {min($y0, $y1)}] [expr {$x1 + 1.5}] [expr {max($y0, $y1)}]]
}
dict for {group pattern} $groups {
  puts $picture [format "text #000000 %.1f %.1f %s" {*}$centre($group) $group]
}
close $picture

set report [open $flow_dir/column_loop$suffix.txt w]
dict for {group pattern} $groups {
  puts $report [format "centre %s %.1f %.1f" $group {*}$centre($group)]
}
foreach row $rows {
  puts $report [format "link %s %s %.1f %.1f %.1f %.3f %.3f" {*}$row]
}
close $report
