# run from the project's root; MODEL_SIDE is flat or model, MODEL_CORNER the corner, MODEL_WORK the
# folder of both sides' tables. The flat side reads the routed block with MODEL_SPEF and writes the
# port constraints and the wrapper that the model side reads with MODEL_LIB.
source flow/settings.tcl
set_thread_count $threads

foreach name {MODEL_SIDE MODEL_CORNER MODEL_WORK} {
  if {![info exists ::env($name)]} {
    error "port_timing: $name is not set"
  }
}
set side $::env(MODEL_SIDE)
set corner $::env(MODEL_CORNER)
set work $::env(MODEL_WORK)
set mode [expr {[info exists ::env(MODEL_MODE)] ? $::env(MODEL_MODE) : "func"}]
if {$side ni {flat model} || $corner ni $corners || $mode ni {func shift capture}} {
  error "port_timing: unknown side $side, corner $corner or mode $mode"
}
file mkdir $work

# port groups and the clock of each
set port_groups {
  "hits and seeds"  clk  {hit_valid hit_data[*] hit_ready seed_valid seed_data[*] seed_ready}
  "segments"        clk  {seg_ready seg_valid seg_data[*]}
  "readout in"      clk  {rdo_in[*]}
  "readout out"     clk  {rdo_out[*]}
  "AHB"             hclk {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready hresetn hreadyout hresp hrdata[*]}
  "reset"           clk  {rst_n}
  "test pins"       clk  {test_mode scan_en scan_in[*] scan_out[*]}
}
set port_driver sg13g2_buf_4
set port_load 0.015

foreach lib $corner_libs($corner) {
  read_liberty $lib
}

if {$side eq "flat"} {
  read_lef $tech_lef
  read_lef $cell_lef
  foreach master $macro_masters {
    read_lef $kit/sg13g2_sram/lef/$master.lef
  }
  read_db $flow_dir/final.odb
  if {![info exists ::env(MODEL_SPEF)] || ![file exists $::env(MODEL_SPEF)]} {
    error "port_timing: no parasitics for $corner (MODEL_SPEF)"
  }
  read_spef $::env(MODEL_SPEF)

  # unannotated drivers are allowed only on nets without a load (unread inputs, unused SRAM outputs)
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers.\n(.*)Found (\d+) partially unannotated drivers} $annotation -> missing names partial]
      || $partial || [llength $names] != $missing} {
    error "port_timing: the parasitics do not fit this layout\n$annotation"
  }
  foreach name $names {
    set driver [expr {[llength [get_ports -quiet $name]] ? [get_ports $name] : [get_pins $name]}]
    set loads [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction == input"]
    if {[llength $loads]} {
      error "port_timing: $name drives [llength $loads] pins and has no parasitics"
    }
  }

  # the constraints that the models were written with
  set ::clock_tree_built 1
  unset -nocomplain ::env(SIGNOFF_MODE)
  set ::env(SDC_MODE) $mode
  set ::env(SDC_VIEWS) 1
  read_sdc $sdc_file

  # every signal port in exactly one group
  set clocks {}
  set ports {}
  foreach {group clock patterns} $port_groups {
    dict set clocks $clock [get_property [get_clocks $clock] period]
    foreach port [get_ports $patterns] {
      set name [get_full_name $port]
      if {[dict exists $ports $name]} {
        error "port_timing: $name is in two groups"
      }
      dict set ports $name [list $group $clock [get_property $port direction]]
    }
  }
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[[[ord::get_db_block] findBTerm $name] getSigType] in {POWER GROUND}} {
      continue
    }
    if {![dict exists $ports $name] && ![dict exists $clocks $name]} {
      error "port_timing: $name is in no group"
    }
  }

  # wrapper of the model with the block's ports, buses as vectors
  set widths {}
  foreach name [dict keys $ports] {
    set base $name
    set index 0
    regexp {^(.*)\[(\d+)\]$} $name -> base index
    set direction [lindex [dict get $ports $name] 2]
    if {![dict exists $widths $base] || [lindex [dict get $widths $base] 1] < $index + 1} {
      dict set widths $base [list $direction [expr {$index + 1}] [regexp {\[} $name]]
    }
  }
  foreach clock [dict keys $clocks] {
    dict set widths $clock {input 1 0}
  }
  set wrapper [open $work/wrapper.v w]
  puts $wrapper "module ${top}_model ([join [dict keys $widths] {, }]);"
  dict for {base shape} $widths {
    lassign $shape direction width vector
    puts $wrapper [expr {$vector ? "  $direction \[[expr {$width - 1}]:0\] $base;" : "  $direction $base;"}]
  }
  set connections [lmap base [dict keys $widths] { string cat ".$base" "($base)" }]
  puts $wrapper "  $top u_block ([join $connections {, }]);"
  puts $wrapper "endmodule"
  close $wrapper

  # port constraints of both sides
  set constraints [open $work/ports.tcl w]
  dict for {clock period} $clocks {
    puts $constraints "set_port_clock $clock $period"
  }
  dict for {name shape} $ports {
    lassign $shape group clock direction
    puts $constraints [list set_port_group $name $group $clock $direction]
  }
  close $constraints
} else {
  if {![info exists ::env(MODEL_LIB)] || ![file exists $::env(MODEL_LIB)]} {
    error "port_timing: no timing model for $corner (MODEL_LIB)"
  }
  read_liberty $::env(MODEL_LIB)
  read_verilog $work/wrapper.v
  link_design ${top}_model
}

# The clocks' uncertainty is left out on both sides, because the model leaves it to the chip.
# Every port is timed from or to its clock's edge at the clock port.
proc set_port_clock {clock period} {
  if {$::side eq "model"} {
    create_clock -name $clock -period $period [get_ports $clock]
    set_propagated_clock [get_clocks $clock]
  }
  set_clock_uncertainty 0 [get_clocks $clock]
  dict set ::periods $clock $period
}
proc set_port_group {name group clock direction} {
  set port [get_ports $name]
  if {$direction eq "input"} {
    if {$::side eq "flat"} {
      unset_input_delay -clock [get_clocks $clock] $port
    }
    set_input_delay 0 -clock [get_clocks $clock] $port
  } else {
    if {$::side eq "flat"} {
      unset_output_delay -clock [get_clocks $clock] $port
    }
    set_output_delay 0 -clock [get_clocks $clock] $port
  }
  lappend ::port_list [list $name $group $clock $direction]
}
set periods {}
set port_list {}
source $work/ports.tcl
set_driving_cell -lib_cell $port_driver -pin X [all_inputs]
set_load $port_load [all_outputs]

# The chip times the model with its own 5% OCV, which falls on the model's clock-to-output arcs. Its
# checks at the inputs already hold the block's derates and get none.
if {$side eq "model"} {
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late 1.05 -cell_delay
  set_timing_derate -early 0.95 -net_delay
  set_timing_derate -late 1.05 -net_delay
}

# worst slack of a port's paths against its clock, or - where it has none
proc port_slack {delay args} {
  set ends [find_timing_paths {*}$args -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    return -
  }
  get_property [lindex $ends 0] slack
}

set table [open $work/${side}_$corner.tsv w]
puts $table "group\tport\tclock\tperiod\tquantity\tns"
foreach row $port_list {
  lassign $row name group clock direction
  set period [dict get $periods $clock]
  set port [get_ports $name]
  if {$direction eq "input"} {
    set setup [port_slack max -from $port -to [get_clocks $clock]]
    set hold [port_slack min -from $port -to [get_clocks $clock]]
    set values [list setup [expr {$setup eq "-" ? "-" : $period - $setup}] hold [expr {$hold eq "-" ? "-" : -$hold}]]
  } else {
    set late [port_slack max -from [get_clocks $clock] -to $port]
    set early [port_slack min -from [get_clocks $clock] -to $port]
    set values [list output_max [expr {$late eq "-" ? "-" : $period - $late}] output_min $early]
  }
  foreach {quantity value} $values {
    if {$value ne "-"} {
      set value [format %.4f $value]
    }
    puts $table [join [list $group $name $clock $period $quantity $value] \t]
  }
}
close $table
puts "port_timing: $side $corner, [llength $port_list] ports"
