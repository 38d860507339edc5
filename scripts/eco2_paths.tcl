# run from the project's root; FLOW_DIR names ECO 2's folder, SPEF_SLOW and SPEF_FAST the parasitics
# of its sign-off run, ECO_CHANGES the rewire stage's list of pin changes
set stage_input final
source flow/open.tcl

foreach corner $corners {
  read_spef -corner $corner $::env(SPEF_[string toupper $corner])
}
with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] || $partial} {
  error "eco2_paths: the parasitics do not fit this layout\n$annotation"
}

# nets that ECO 2 made or joined a pin to, ties left out
set names {}
set channel [open $::env(ECO_CHANGES)]
foreach line [split [read $channel] \n] {
  if {[regexp {^added (\S+) } $line -> name] && ![string match eco_spare_* $name]} {
    lappend names [string map {\\ ""} $name]
  }
}
close $channel
set names [lsort -unique $names]
if {[llength $names] < 2} {
  error "eco2_paths: [llength $names] nets in $::env(ECO_CHANGES)"
}

# worst path through each net, at each corner and side
set report [open $flow_dir/eco2_paths.txt w]
puts $report [format "%-5s %-6s %-30s %9s  %s" corner check net "slack ns" endpoint]
set worst [dict create]
foreach corner $corners {
  foreach side {max min} {
    foreach name $names {
      set net [get_nets -quiet $name]
      if {$net eq ""} {
        error "eco2_paths: no net $name"
      }
      set path [find_timing_paths -through $net -path_delay $side -corner $corner]
      if {$path eq ""} {
        error "eco2_paths: no $side path through $name at $corner"
      }
      set slack [get_property $path slack]
      set line [format "%-5s %-6s %-30s %9.3f  %s" $corner [dict get {max setup min hold} $side] $name \
        $slack [get_full_name [get_property $path endpoint]]]
      puts $report $line
      set key "$corner [dict get {max setup min hold} $side]"
      if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
        dict set worst $key [list $slack $name]
      }
    }
  }
}
puts $report ""
dict for {key value} $worst {
  set line [format "worst %-12s %9.3f ns through %s" $key {*}$value]
  puts $line
  puts $report $line
}
close $report
dict for {key value} $worst {
  if {[lindex $value 0] < 0} {
    error "eco2_paths: negative $key slack through [lindex $value 1]"
  }
}
puts "eco2_paths: pass"
