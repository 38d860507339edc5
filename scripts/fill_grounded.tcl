# run from the project's root; FLOW_DIR names the build folder, GROUNDED_DEF the DEF to write
set stage_input final
set with_constraints 0
source flow/open.tcl
set block [ord::get_db_block]

# Every fill shape becomes a stripe of the ground net, so that an extraction that reads wires but
# not fill counts each shape as grounded metal.
set ground [$block findNet VSS]
if {$ground eq "NULL"} {
  error "fill_grounded: no net VSS"
}
set stripes [odb::dbSWire_create $ground ROUTED]
set count 0
foreach fill [$block getFills] {
  set box [$fill getRect]
  odb::dbSBox_create $stripes [$fill getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
  odb::dbFill_destroy $fill
  incr count
}
if {!$count} {
  error "fill_grounded: the database holds no fill"
}
puts "fill_grounded: $count fill shapes on VSS"
write_def $::env(GROUNDED_DEF)
