# run from the project's root; writes what the abstract holds, as the kit's technology LEF reads it,
# to ABSTRACT_WORK for check_abstract.tcl
source flow/settings.tcl

if {![info exists ::env(ABSTRACT_WORK)]} {
  error "read_abstract: ABSTRACT_WORK is not set"
}
set work $::env(ABSTRACT_WORK)
set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/views"}]
set abstract [expr {[info exists ::env(ABSTRACT_LEF)] ? $::env(ABSTRACT_LEF) : "$views_dir/$top.lef"}]
file mkdir $work
file delete $work/abstract.txt

read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef -library $abstract
set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
  error "read_abstract: $abstract holds no macro $top"
}

proc microns {value} {
  format %.3f [expr {double($value) / $::units}]
}
proc box_text {box} {
  join [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { microns $value }]
}

set facts [list "size [microns [$master getWidth]] [microns [$master getHeight]]"]
lassign [$master getOrigin] origin_x origin_y
lappend facts "origin [microns $origin_x] [microns $origin_y]"
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  lappend facts "pin $name [$mterm getIoType] [$mterm getSigType]"
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend facts "shape $name [[$box getTechLayer] getName] [box_text $box]"
    }
  }
}
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {$layer eq "NULL"} {
    error "read_abstract: an obstruction of $top is a via"
  }
  lappend facts "obs [$layer getName] [$layer getType] [box_text $box]"
}

set file [open $work/abstract.txt w]
puts $file [join [lsort $facts] \n]
close $file
puts "read_abstract: $abstract, [llength [$master getMTerms]] pins and [llength [$master getObstructions]] obstructions"
