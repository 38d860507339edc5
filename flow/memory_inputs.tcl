# The SRAM inputs have slew limits far under any library pin's, and the repair sizes only a pin's
# own driver. Where a weak inverter or buffer slows an input of that driver past
# memory_input_slew, it gets the next size, since the driver's edge follows its input's.
proc sharpen_memory_inputs {} {
  global memory_input_slew
  set block [ord::get_db_block]
  set sram_inputs [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] -filter "direction == input"]
  set resized [dict create]
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $sram_inputs] -filter "direction == output"] {
    foreach input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"] {
      if {[get_property $input slew_max] <= $memory_input_slew} continue
      foreach source [get_pins -quiet -of_objects [get_nets -quiet -of_objects $input] -filter "direction == output"] {
        set cell [get_cells -of_objects $source]
        set name [get_full_name $cell]
        if {[dict exists $resized $name] || ![regexp {^(sg13g2_(?:inv|buf))_(1|2|4)$} [get_property $cell ref_name] -> family size]} continue
        if {[[$block findInst $name] isDoNotTouch]} continue
        replace_cell $name ${family}_[expr {2 * $size}]
        dict set resized $name 1
      }
    }
  }
  puts "memory inputs: [dict size $resized] inverters and buffers ahead of SRAM input drivers sized up"
  dict size $resized
}
