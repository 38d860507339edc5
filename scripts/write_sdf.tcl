source flow/settings.tcl
set_thread_count $threads

foreach name {SDF_CORNER SDF_SPEF SDF_FILE} {
  if {![info exists ::env($name)]} {
    error "write_sdf: $name is not set"
  }
}
set corner $::env(SDF_CORNER)
if {$corner ni $corners} {
  error "write_sdf: unknown corner $corner"
}
if {![file exists $::env(SDF_SPEF)]} {
  error "write_sdf: no parasitics at $::env(SDF_SPEF)"
}

# routed block at one corner alone
foreach lib $corner_libs($corner) {
  read_liberty $lib
}
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
  read_lef $kit/sg13g2_sram/lef/$master.lef
}
read_db $flow_dir/final.odb
read_spef $::env(SDF_SPEF)

# unannotated drivers are allowed only on nets without a load
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers.\n(.*)Found (\d+) partially unannotated drivers} $annotation -> missing names partial]
    || $partial || [llength $names] != $missing} {
  error "write_sdf: the parasitics do not fit this layout\n$annotation"
}
foreach name $names {
  set driver [expr {[llength [get_ports -quiet $name]] ? [get_ports $name] : [get_pins $name]}]
  set net [get_nets -of_objects $driver]
  # spare outputs have no net
  if {$net eq "NULL"} {
    continue
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $loads]} {
    error "write_sdf: $name drives [llength $loads] pins and has no parasitics"
  }
}

# Ports are driven and loaded as in the constraints. No clock or case is set, so that every arc of
# every cell gets its delay, the test pins' included, and slews run through the clock tree.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# The timer skips the reset to output arcs unless asked, and the file would hold 0 for them.
set sta_preset_clear_arcs_enabled 1

file mkdir [file dirname $::env(SDF_FILE)]
write_sdf -divider . -digits 4 -no_timestamp -no_version $::env(SDF_FILE)
puts "write_sdf: $corner corner, parasitics $::env(SDF_SPEF), written to $::env(SDF_FILE)"
