# openroad -exit scripts/picture.tcl, from the project's root; FLOW_DIR names the build folder,
# PICTURE_STAGE the stage whose DEF is drawn (place), PICTURE_FILE the picture (the stage's name)
source flow/settings.tcl
set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "place"}]

read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
  read_lef $kit/sg13g2_sram/lef/$master.lef
}
read_def $flow_dir/$stage.def

# cells, macros and signal wires, without the supply straps and the metal fill
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1600}]
set file [expr {[info exists ::env(PICTURE_FILE)] ? $::env(PICTURE_FILE) : "$flow_dir/$stage.png"}]
save_image -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option [list "Shape Types/Fills" false] $file
