set stage_input place
source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/added.tcl
source [file dirname [info script]]/vote_trees.tcl
source [file dirname [info script]]/memory_room.tcl
set block [ord::get_db_block]
record_added cts start

estimate_parasitics -placement

# trees of clk and hclk
# Leaves drive at most eight sinks, since the cells' fanout limit of 8 binds the tree as well.
set_cts_config -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter
clock_tree_synthesis {*}[clock_tree_options $cts_max_skew] -apply_ndr none \
  -root_buf $cts_root_buffer -buf_list $cts_tree_cells -sink_clustering_buffer $cts_leaf_cells
report_cts -out_file $flow_dir/cts_tree.rpt
record_added cts clock_tree

# leaves into the regions of their registers
set joined 0
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} continue
  set output [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
  if {$output eq "" || [$output getNet] eq "NULL"} continue
  set group ""
  set x 0
  set y 0
  set loads 0
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set load [$iterm getInst]
    if {[$load getGroup] eq "NULL" || ($group ne "" && [$load getGroup] ne $group)} {
      set group ""
      break
    }
    set group [$load getGroup]
    lassign [$load getLocation] load_x load_y
    incr x $load_x
    incr y $load_y
    incr loads
  }
  if {$group eq "" || [[$group getRegion] getName] ni $cts_leaf_regions} continue
  $inst setLocation [expr {$x / $loads}] [expr {$y / $loads}]
  $group addInst $inst
  incr joined
}

# A clock gate drives its branch's first tree cell with the weakest output on the tree, so that cell
# is placed beside the gate and takes the long wire itself. The mem_test gate's first buffer stood
# 127 um away, which gave 0.239 ns of slew at its input at the slow corner.
set beside 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  if {[llength $loads] != 1} continue
  set first [[lindex $loads 0] getInst]
  if {![string match clkbuf* [$first getName]]} continue
  if {[$first getGroup] ne "NULL" && [$first getGroup] ne [$inst getGroup]} continue
  $first setLocation {*}[$inst getLocation]
  if {[$inst getGroup] ne "NULL" && [$first getGroup] eq "NULL"} {
    [$inst getGroup] addInst $first
  }
  incr beside
}

# A gate whose branch splits at once into tree cells that lie apart drives them through one stronger
# buffer beside it. Left to the gate, 200 um of wire gave 0.37 ns of slew at the slow corner.
set drivers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  if {[llength $loads] < 2} continue
  lassign [$inst getLocation] gate_x gate_y
  set wire 0
  foreach iterm $loads {
    set load [$iterm getInst]
    if {![string match clkbuf* [$load getName]]} {
      set wire 0
      break
    }
    lassign [$load getLocation] x y
    set wire [expr {$wire + abs($x - $gate_x) + abs($y - $gate_y)}]
  }
  if {$wire <= $cts_gate_wire * [$block getDbUnitsPerMicron]} continue
  set name clkbuf_gate_drive_$drivers
  insert_buffer -buffer_cell $cts_gate_buffer -net [$net getName] -buffer_name $name -net_name [$net getName]_drive
  set net [[$inst findITerm GCLK] getNet]
  set buffer [lindex [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]} }] 0]
  $buffer setLocation $gate_x $gate_y
  if {[$inst getGroup] ne "NULL"} {
    [$inst getGroup] addInst $buffer
  }
  incr drivers
}
detailed_placement
puts "cts: $joined leaves placed among their registers inside their regions, $beside first tree cells beside their gates, $drivers gates given a buffer for tree cells apart"
record_added cts gate_buffers

# A gated branch of a few registers can be left without a buffer. One buffer after each such gate
# gives it a tree of its own.
# A spare gate clocks only its cluster's flop and gets the same buffer, so that a later change
# finds a leaf in place. It is counted apart, and its buffer's name leaves the spares' prefix.
set small 0
set spare_leaves 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    error "cts: clock gate [$inst getName] drives nothing"
  }
  set sinks [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  set flops [lmap iterm $sinks { expr {[[[$iterm getInst] getMaster] isSequential] ? $iterm : [continue]} }]
  if {[llength $flops] && [llength $flops] == [llength $sinks] && [llength $flops] <= $cts_small_clock} {
    if {[string match eco_spare_* [$inst getName]]} {
      set leaf [regsub {^eco_spare_} [$inst getName] clock_leaf_spare_]
      incr spare_leaves
    } else {
      set leaf [$inst getName]
      incr small
    }
    insert_buffer -buffer_cell $cts_small_buffer -net [$net getName] -buffer_name ${leaf}_leaf -net_name [$net getName]_leaf
  }
}
puts "cts: $small small gated branches buffered, and $spare_leaves spare gates"
record_added cts small_branches

# The tree builder can leave a weak buffer inside a gated branch, and the branch's registers then
# lag the rest of the tree by enough to break the skew limit. A tree buffer or inverter whose output
# slew is over the limit is made one size larger, in a few rounds at most.
set families {
  X {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  Y {sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16}
}
set upsized 0
for {set round 0} {$round < 3} {incr round} {
  estimate_parasitics -placement
  set weak {}
  foreach inst [$block getInsts] {
    foreach {pin family} $families {
      set size [lsearch -exact $family [[$inst getMaster] getName]]
      if {$size < 0 || $size == [llength $family] - 1} continue
      set output [$inst findITerm $pin]
      if {[$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} continue
      if {[get_property [get_pins [$inst getName]/$pin] slew_max] > $cts_buffer_slew} {
        lappend weak [list $inst [lindex $family $size+1]]
      }
    }
  }
  if {![llength $weak]} break
  foreach entry $weak {
    lassign $entry inst stronger
    replace_cell [get_cells [$inst getName]] $stronger
    incr upsized
  }
}
puts "cts: $upsized tree cells made one size larger for their slew"

# timing from here on with the tree's latencies, ports included
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement

# Hold is repaired with a margin because the SRAM address and data inputs ask up to 0.94 ns of
# hold at the slow corner and the routed wires still move their clock.
repair_timing -setup -setup_margin $setup_margin
record_added cts setup_repair
# Hold repair may not size cells down to make room for its buffers. In route_16 the rows before the
# SRAM inputs filled, and it took 660 cells down a size, 11 of them on the worst setup path.
repair_timing -hold -hold_margin $hold_margin -skip_size_down
record_added cts hold_repair
detailed_placement
check_placement
global_connect
check_vote_trees cts $flow_dir/vote_trees_cts.txt
check_all_placed cts
report_memory_room cts $flow_dir/memory_room_cts.txt

# report
estimate_parasitics -placement
foreach corner $corners {
  puts [format "cts: setup slack %.3f ns (total %.3f), hold slack %.3f ns (total %.3f) at %s" \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner] $corner]
}
report_clock_skew > $flow_dir/cts_skew.rpt
report_checks -path_delay max -group_path_count 5 -format end > $flow_dir/cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -format end > $flow_dir/cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/cts_electrical.rpt

write_db $flow_dir/cts.odb
write_def $flow_dir/cts.def
