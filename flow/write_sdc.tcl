source [file dirname [info script]]/settings.tcl
set_thread_count $threads

set mode $::env(VIEW_MODE)
if {$mode ni {func shift capture}} {
  error "write_sdc: unknown mode $mode"
}
set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/views"}]
file mkdir $views_dir

# routed block at both corners, with the parasitics that SPEF_SLOW and SPEF_FAST name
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
read_db $flow_dir/final.odb
foreach corner $corners {
  read_spef -corner $corner $::env(SPEF_[string toupper $corner])
}

# The port delays count from a register near the mean clock arrival, which the constraints find only
# once the tree is built, so they are read with propagated clocks and written as the timer holds them.
# SIGNOFF_MODE would override the mode and is cleared.
set ::clock_tree_built 1
unset -nocomplain ::env(SIGNOFF_MODE)
set ::env(SDC_MODE) $mode
read_sdc $sdc_file
set written $views_dir/${top}_$mode.sdc.raw
write_sdc -digits 6 $written

# The timer names the slow library in set_driving_cell, which a session at the fast corner lacks, so
# the library is left to the reader. Its comments name this machine's libraries and are dropped too.
set channel [open $written]
set lines {}
foreach line [split [read $channel] \n] {
  if {[string match #* $line]} {
    continue
  }
  lappend lines [regsub {^(set_driving_cell) -library \S+} $line {\1}]
}
close $channel
file delete $written
set text [join $lines \n]

# standalone: nothing sourced, no path of this machine
foreach path [list [pwd] $::env(PDK_ROOT) $::env(FLOW_HOME)] {
  if {[string first $path $text] >= 0} {
    error "write_sdc: the $mode constraints name $path"
  }
}
if {[regexp -line {^.*\msource\M.*$} $text found]} {
  error "write_sdc: the $mode constraints source a file: $found"
}
if {[regexp -line {^.*[\s\{\"\[]/(opt|usr|var|tmp|home|root|work|etc)/.*$} $text found]} {
  error "write_sdc: the $mode constraints name a path: $found"
}
if {![regexp -line {^set_input_delay .* -reference_pin } $text]} {
  error "write_sdc: the $mode constraints have no input delay against a clock pin"
}

set channel [open $views_dir/${top}_$mode.sdc w]
puts $channel $text
close $channel
puts [format "write_sdc: %s, %d lines, setup slack %.3f ns, hold slack %.3f ns" \
  $mode [llength $lines] [worst_slack -max] [worst_slack -min]]
