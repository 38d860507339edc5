# run with openroad from the root of the checkout whose constraints are read; TRACE_ODB (or TRACE_DEF)
# and TRACE_SPEF name the layout and its parasitics, TRACE_CORNER the corner (slow or fast), TRACE_OUT
# the folder of reports, and TRACE_PATHS a list of {name from to}, where from and to are lists of cell,
# pin or port patterns and an empty list means any; TRACE_DELAY=min traces hold paths instead of setup
source flow/settings.tcl
set_thread_count 4
set corner $::env(TRACE_CORNER)
set out_dir $::env(TRACE_OUT)
set spef_file $::env(TRACE_SPEF)
set mode [expr {[info exists ::env(TRACE_MODE)] ? $::env(TRACE_MODE) : "func"}]
set delay [expr {[info exists ::env(TRACE_DELAY)] ? $::env(TRACE_DELAY) : "max"}]
if {$delay ni {max min}} {
  error "path_trace: TRACE_DELAY is max or min, not '$delay'"
}
set check_name [expr {$delay eq "max" ? "setup" : "hold"}]
file mkdir $out_dir

# design as sign-off reads it
foreach lib $corner_libs($corner) {
  read_liberty $lib
}
if {[info exists ::env(TRACE_ODB)]} {
  read_db $::env(TRACE_ODB)
} else {
  read_lef $tech_lef
  read_lef $cell_lef
  foreach master $macro_masters {
    read_lef $kit/sg13g2_sram/lef/$master.lef
  }
  read_def $::env(TRACE_DEF)
}

proc read_parasitics {file} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $file] 1]
  read_spef $file
  sta::set_path_divider /
}

# The port delays follow the mean clock arrival, which the constraints measure on the parasitics, so
# they are read before the constraints and again after them, as sign-off does. Otherwise the timer
# keeps the reduced net models that it built for the arrivals.
read_parasitics $spef_file
unset -nocomplain ::env(SIGNOFF_MODE)
set ::env(SDC_MODE) $mode
set ::clock_tree_built 1
read_sdc $sdc_file
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_parasitics $spef_file
set_cmd_units -time ns -capacitance fF -resistance kohm
with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] || $partial} {
  error "path_trace: the parasitics do not fit the layout\n$annotation"
}

# TRACE_SIZES names a file of "instance cell" lines, swapped in before the trace, to see what a
# sizing change would give on the same wires
if {[info exists ::env(TRACE_SIZES)]} {
  set channel [open $::env(TRACE_SIZES)]
  set swapped 0
  foreach line [split [read $channel] \n] {
    if {[string trim $line] eq ""} continue
    if {[llength $line] != 2} {
      error "path_trace: cannot read the line '$line' of $::env(TRACE_SIZES)"
    }
    lassign $line instance cell
    set found [get_cells -quiet $instance]
    if {[llength $found] != 1} {
      error "path_trace: no single instance $instance"
    }
    replace_cell $found $cell
    incr swapped
  }
  close $channel
  puts "path_trace: $swapped cells swapped from $::env(TRACE_SIZES)"
}

proc objects {patterns} {
  set found {}
  foreach pattern $patterns {
    if {[string first / $pattern] >= 0} {
      set matched [get_pins -quiet $pattern]
    } else {
      set matched [get_cells -quiet $pattern]
      if {![llength $matched]} {
        set matched [get_ports -quiet $pattern]
      }
    }
    if {![llength $matched]} {
      error "path_trace: $pattern matches nothing"
    }
    lappend found {*}$matched
  }
  return $found
}

proc find_point {name} {
  if {[catch { sta::get_port_pin_error pin $name } pin]} {
    error "path_trace: no pin or port $name"
  }
  return $pin
}

# One path of a full_clock_expanded report with input pins, read into its parts: the launch clock up
# to the start register's clock pin (or to a port's input delay), the data stages (wire into each
# input pin, cell arc out of it), the capture clock and the margins. A line that fits none of these
# stops the trace.
proc read_path {name text} {
  set parts [dict create launch_edge 0.0 launch_clock 0.0 input_delay 0.0 cell 0.0 wire 0.0 capture_edge 0.0 \
    capture_clock 0.0 uncertainty 0.0 crpr 0.0 check 0.0 stages {}]
  set part launch
  set wire 0.0
  set input ""
  foreach line [split $text \n] {
    if {[regexp {^\s*$|^-+$|^Fanout|^Startpoint|^Endpoint|^Path (Group|Type)|^\s+\(} $line]} {
      continue
    }

    # a pin: fanout, cap and slew on a driver, slew alone on an input
    if {[regexp {^\s*((?:-?[0-9.]+\s+)*)(-?[0-9.]+)\s+(-?[0-9.]+)\s+([\^v])\s+(\S+)\s+\((\S+)\)\s*$} $line \
        -> columns delay time edge pin type]} {
      set driver [expr {[llength $columns] == 3}]
      if {!$driver && [llength $columns] != 1} {
        error "path_trace: $name: cannot read the line '$line'"
      }
      if {$part eq "launch" && (!$driver || [sta::is_clock [find_point $pin]])} {
        dict set parts launch_clock [expr {$time - [dict get $parts launch_edge]}]
        set input $pin
        continue
      }
      if {$part eq "capture"} {
        dict set parts capture_clock [expr {$time - [dict get $parts capture_edge]}]
        continue
      }
      if {$part ni {launch data}} {
        error "path_trace: $name: a pin after the data arrival time: '$line'"
      }
      set part data
      if {$driver} {
        dict set parts cell [expr {[dict get $parts cell] + $delay}]
        dict lappend parts stages [list $input $wire $pin $type $delay {*}$columns]
        set wire 0.0
        set input ""
      } else {
        dict set parts wire [expr {[dict get $parts wire] + $delay}]
        set wire $delay
        set input $pin
      }
      continue
    }

    # a time without a pin
    if {![regexp {^\s*(-?[0-9.]+)?\s+(-?[0-9.]+)\s+(?:[\^v]\s+)?(\S.*)$} $line -> delay time label]} {
      error "path_trace: $name: cannot read the line '$line'"
    }
    set label [string trim $label]
    switch -regexp -- $label {
      {^clock \S+ \((rise|fall) edge\)$} {
        if {$part eq "launch"} {
          dict set parts launch_edge $time
        } else {
          set part capture
          dict set parts capture_edge $time
        }
      }
      {^clock source latency$} -
      {^clock network delay} {
        set key [expr {$part eq "launch" ? "launch" : "capture"}]
        dict set parts ${key}_clock [expr {$time - [dict get $parts ${key}_edge]}]
      }
      {^input external delay$} { dict set parts input_delay $delay }
      {^data arrival time$} {
        if {[dict exists $parts arrival]} {
          continue
        }
        if {$input ne ""} {
          dict lappend parts stages [list $input $wire "" endpoint 0.0]
        }
        dict set parts arrival $time
        set part arrived
      }
      {^clock uncertainty$} { dict set parts uncertainty $delay }
      {^clock reconvergence pessimism$} { dict set parts crpr $delay }
      {^library (setup|recovery|hold|removal) time$} -
      {^output external delay$} { dict set parts check $delay }
      {^data required time$} {
        dict set parts required $time
        set part required
      }
      {^slack \((MET|VIOLATED)\)$} { dict set parts slack $time }
      default { error "path_trace: $name: cannot read the line '$line'" }
    }
  }
  foreach key {arrival required slack} {
    if {![dict exists $parts $key]} {
      error "path_trace: $name: the report has no $key"
    }
  }
  return $parts
}

set summary [open $out_dir/summary.tsv w]
puts $summary [join {name slack startpoint endpoint launch_clock input_delay cell wire stages capture_clock uncertainty crpr check arrival required} \t]
foreach query $::env(TRACE_PATHS) {
  lassign $query name from to
  set selection {}
  if {[llength $from]} {
    lappend selection -from [objects $from]
  }
  if {[llength $to]} {
    lappend selection -to [objects $to]
  }

  # the worst path alone, whatever its group
  sta::redirect_string_begin
  report_checks {*}$selection -path_delay $delay -group_path_count 1 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 4
  set text [sta::redirect_string_end]
  set first [string first Startpoint: $text]
  if {$first < 0} {
    error "path_trace: no $check_name path for $name\n$text"
  }
  set next [string first Startpoint: $text [expr {$first + 1}]]
  set text [string range $text $first [expr {$next < 0 ? "end" : $next - 1}]]
  regexp {Startpoint: (\S+)} $text -> startpoint
  regexp {Endpoint: (\S+)} $text -> endpoint
  set parts [read_path $name $text]
  dict with parts {}

  # every part must add up to the report's own times, to its rounding
  set rounding [expr {0.0001 * ([llength $stages] * 2 + 10)}]
  set sum [expr {$launch_edge + $launch_clock + $input_delay + $cell + $wire}]
  if {abs($sum - $arrival) > $rounding} {
    error "path_trace: $name: the parts give $sum ns, the report's arrival is $arrival ns"
  }
  set sum [expr {$capture_edge + $capture_clock + $uncertainty + $crpr + $check}]
  if {abs($sum - $required) > $rounding} {
    error "path_trace: $name: the parts give $sum ns, the report's required time is $required ns"
  }

  set report [open $out_dir/$name.rpt w]
  puts $report $text
  puts $report "stages of $name (ns): input pin, wire, output pin, cell, cell delay, fanout, cap (fF), slew"
  foreach stage $stages {
    puts $report [join $stage \t]
  }
  puts $report [format "\nslack %.4f, launch clock %.4f, input delay %.4f, cell %.4f in %d stages, wire %.4f, capture clock %.4f, uncertainty %.4f, crpr %.4f, check %.4f" \
    $slack $launch_clock $input_delay $cell [llength $stages] $wire $capture_clock $uncertainty $crpr $check]
  close $report
  puts $summary [join [list $name [format %.4f $slack] $startpoint $endpoint {*}[lmap value \
    [list $launch_clock $input_delay $cell $wire] { format %.4f $value }] [llength $stages] {*}[lmap value \
    [list $capture_clock $uncertainty $crpr $check $arrival $required] { format %.4f $value }]] \t]
  puts [format "path_trace %s %s: slack %.4f ns, launch clock %.4f, cell %.4f, wire %.4f, capture clock %.4f (%s to %s)" \
    $name $check_name $slack $launch_clock $cell $wire $capture_clock $startpoint $endpoint]
}
close $summary
