# estimates of wire load that follow the extraction rules
proc estimates_follow_extraction {rules} {
  set_extraction_rules_file $rules
}

# options of the clock tree builder beyond OpenROAD's
proc clock_tree_options {max_skew} {
  list -max_skew $max_skew
}

# options of hold repair beyond OpenROAD's: pad only the ends that miss the margin
proc hold_repair_options {} {
  list -hold_missed_only
}

# markers that the router's own checker finds on the routed design, written to a file
proc route_markers {file} {
  detailed_route -check_only -output_drc $file
  set text [read [set channel [open $file]]]
  close $channel
  set markers [regexp -all -line {^\s*violation type} $text]
  if {!$markers && [string trim $text] ne ""} {
    error "route_markers: $file holds no marker in a known form"
  }
  return $markers
}

# opens and dead ends of the routed metal
proc wiring_faults {} {
  check_wiring
}
