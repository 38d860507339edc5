source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/../tools/hooks.tcl
set_thread_count $threads
file mkdir $flow_dir

# libraries by corner
define_corners {*}$corners
foreach corner $corners {
  foreach lib $corner_libs($corner) {
    read_liberty -corner $corner $lib
  }
}
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
  read_lef $kit/sg13g2_sram/lef/$master.lef
}

# design: the netlist for the first stage, else the stage before
if {$stage_input eq "netlist"} {
  read_verilog $::env(NETLIST)
  link_design $top
} else {
  read_db $flow_dir/$stage_input.odb
}

# wires: routing layers between rows of signals, the upper pair for clocks, and estimates
# that follow the extraction rules
set_wire_rc -signal -layers {Metal3 Metal2}
set_wire_rc -clock -layers {Metal5 Metal4}
estimates_follow_extraction $rcx_rules

# constraints, except where a stage renames or rebuilds the cells they name; propagated clocks behind the tree
if {$stage_input in $tree_stages} {
  set ::clock_tree_built 1
}
# A report that must agree with sign-off reads the constraints in a sign-off mode (sdc_mode), without
# the margins that the layout mode adds for repair.
if {![info exists with_constraints] || $with_constraints} {
  set ::env(SDC_MODE) [expr {[info exists sdc_mode] ? $sdc_mode : "layout"}]
  read_sdc $sdc_file
}
set_dont_use $dont_use
