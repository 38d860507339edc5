# run from the project's root; FLOW_DIR names ECO 1's folder, SPEF_SLOW and SPEF_FAST the parasitics
# of its sign-off run
set stage_input final
source flow/open.tcl

foreach corner $corners {
  read_spef -corner $corner $::env(SPEF_[string toupper $corner])
}
with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] || $partial} {
  error "eco1_paths: the parasitics do not fit this layout\n$annotation"
}

# worst path through each net that ECO 1 made, at each corner and side
set names {eco1_high_zero eco1_high_any eco1_k_at_least_3 eco1_load_bit_0_n}
set report [open $flow_dir/eco1_paths.txt w]
puts $report [format "%-5s %-6s %-18s %9s  %s" corner check net "slack ns" endpoint]
foreach corner $corners {
  foreach side {max min} {
    foreach name $names {
      set net [get_nets -quiet $name]
      if {$net eq ""} {
        error "eco1_paths: no net $name"
      }
      set path [find_timing_paths -through $net -path_delay $side -corner $corner]
      if {$path eq ""} {
        error "eco1_paths: no $side path through $name at $corner"
      }
      set line [format "%-5s %-6s %-18s %9.3f  %s" $corner [dict get {max setup min hold} $side] $name \
        [get_property $path slack] [get_full_name [get_property $path endpoint]]]
      puts $line
      puts $report $line
      if {[get_property $path slack] < 0} {
        error "eco1_paths: negative slack through $name"
      }
    }
  }
}
close $report
puts "eco1_paths: pass"
