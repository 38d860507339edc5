source [file dirname [info script]]/settings.tcl
set_thread_count $threads

# One corner a session: with both corners loaded, the fast view would take clock-to-output
# delays of the slow corner and hide hold misses at the chip.
set corner $::env(VIEW_CORNER)
if {$corner ni $corners} {
  error "views: unknown corner $corner"
}
set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/views"}]
file mkdir $views_dir

foreach lib $corner_libs($corner) {
  read_liberty $lib
}
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
  read_lef $kit/sg13g2_sram/lef/$master.lef
}
read_db $flow_dir/final.odb

# sign-off's own extraction of this corner: maximum RC at slow, minimum RC at fast
if {![info exists ::env(VIEW_SPEF)] || ![file exists $::env(VIEW_SPEF)]} {
  error "views: no parasitics for $corner (VIEW_SPEF)"
}
read_spef $::env(VIEW_SPEF)

# the mode's constraints with propagated clocks, the input drivers left to the chip
set mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]
if {$mode ni {func shift capture}} {
  error "views: unknown mode $mode"
}
set ::clock_tree_built 1
unset -nocomplain ::env(SIGNOFF_MODE)
set ::env(SDC_MODE) $mode
set ::env(SDC_VIEWS) 1
read_sdc $sdc_file

# the functional models keep the names of release 2.1
set model [expr {$mode eq "func" ? "${top}_$corner" : "${top}_${mode}_$corner"}]
write_timing_model -library_name $model $views_dir/$model.lib
puts [format "views: %s %s setup slack %.3f ns, hold slack %.3f ns" $mode $corner [worst_slack -max] [worst_slack -min]]

# the abstract, the netlist and the pin order depend on neither corner nor mode
if {$corner eq "slow" && $mode eq "func"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$top.lef
  write_verilog $views_dir/$top.v

  # pin order: each signal pin with its edge and the centre of its shape, in um
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set units [$block getDbUnitsPerMicron]
  set rows {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$y >= [$die yMax] - [$box getDY]} {
          set edge north
          set position $x
        } elseif {$y <= [$die yMin] + [$box getDY]} {
          set edge south
          set position $x
        } elseif {$x <= [$die xMin] + [$box getDX]} {
          set edge west
          set position $y
        } elseif {$x >= [$die xMax] - [$box getDX]} {
          set edge east
          set position $y
        } else {
          error "views: pin [$bterm getName] lies off the die edge"
        }
        lappend rows [list $edge $position [$bterm getName] [[$box getTechLayer] getName] $x $y]
      }
    }
  }
  set order [open $views_dir/$top.pins w]
  puts $order "edge,pin,layer,x_um,y_um"
  foreach row [lsort -index 0 [lsort -index 1 -integer $rows]] {
    lassign $row edge position name layer x y
    puts $order [format "%s,%s,%s,%.3f,%.3f" $edge $name $layer [expr {double($x) / $units}] [expr {double($y) / $units}]]
  }
  close $order
}
