source [file dirname [info script]]/../flow/settings.tcl
source [file dirname [info script]]/../tools/hooks.tcl
set_thread_count $threads

read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
  read_lef $kit/sg13g2_sram/lef/$master.lef
}
set layout [expr {[info exists ::env(SPLICE_DEF)] ? $::env(SPLICE_DEF) : "$flow_dir/splice.def"}]
read_def $layout
set block [ord::get_db_block]

# fill under the new wires is cleared and drawn again by the refill, so it is left out here
foreach fill [$block getFills] {
  odb::dbFill_destroy $fill
}

# the nets that the change touched, and those that lost pins
set channel [open $flow_dir/changes.txt]
set names [dict create]
set losing [dict create]
foreach line [split [read $channel] \n] {
  set words [regexp -all -inline {\S+} $line]
  if {[llength $words] >= 2} {
    set name [string map {\\\[ \[ \\\] \]} [lindex $words 1]]
    dict lappend names $name [lindex $words 0]
  }
}
close $channel
set changed [dict create]
foreach name [dict keys $names] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "splice check: no net $name in $layout"
  }
  if {[$net getWire] eq "NULL"} {
    error "splice check: net $name has no wire"
  }
  dict set changed [$net getName] 1
  if {"removed" in [dict get $names $name]} {
    dict set losing [$net getName] 1
  }
}

# The whole block is checked, since a new wire can meet any net. Each marker is listed, and an
# open of a changed net is a pin that its wiring does not reach. A dead end on Metal3 or above of
# a net that lost pins is wiring from Via3 up that the prune had to keep, and is counted apart.
set markers [route_markers $flow_dir/splice_check.rpt]
set on_changed 0
set floating 0
foreach category [$block getMarkerCategories] {
  foreach kind [$category getMarkerCategories] {
    foreach marker [$kind getMarkers] {
      set sources [lmap source [$marker getSources] {$source getName}]
      set box [$marker getBBox]
      set touched 0
      foreach source $sources {
        if {[dict exists $changed $source]} {
          set touched 1
        }
      }
      incr on_changed $touched
      set layer [$marker getTechLayer]
      set kept_end [expr {[dead_end_marker [$kind getName]] && [llength $sources] == 1
        && [dict exists $losing [lindex $sources 0]] && $layer ne "NULL"
        && [$layer getRoutingLevel] >= [[[ord::get_db_tech] findLayer Metal3] getRoutingLevel]}]
      incr floating $kept_end
      puts [format "splice check: %s at (%.3f %.3f) (%.3f %.3f) on %s: %s%s" [$kind getName] \
        [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] [expr {[$box xMax] / 1000.0}] [expr {[$box yMax] / 1000.0}] \
        [expr {$layer eq "NULL" ? "-" : [$layer getName]}] $sources \
        [expr {$kept_end ? ", kept by the prune" : ($touched ? ", a changed net" : "")}]]
    }
  }
}
set antennas [check_antennas -report_file $flow_dir/splice_antenna.rpt]
set faults [wiring_faults]
puts "splice check: [dict size $changed] changed nets, $markers router markers ($on_changed on changed nets, $floating dead ends kept by the prune), $antennas antenna violations, $faults wiring faults"

# The wiring check counts the same dead ends as the router's, so it may find those alone.
if {$markers != $floating || $antennas || $faults != $floating} {
  error "splice check: the spliced layout is not clean"
}
