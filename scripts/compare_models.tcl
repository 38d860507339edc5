# tclsh scripts/compare_models.tcl WORK MODE CORNER...: compares the tables that port_timing.tcl wrote
# for the flat block and for its model in one mode, and fails where a port differs by more than 2% of
# its clock's period

# differences that the model cannot show, with their cause; the test modes hold rst_n at 1
set listed_by_mode {
  func {
    rst_n {setup "the model times rst_n against clk net of the clock's insertion delay, whereas the block bounds it by one compute period that ignores clock latency"}
  }
  shift {}
  capture {}
}
set share 0.02

lassign $argv work mode
set corners [lrange $argv 2 end]
if {$work eq "" || ![dict exists $listed_by_mode $mode] || ![llength $corners]} {
  puts stderr "usage: tclsh scripts/compare_models.tcl WORK MODE CORNER..."
  exit 2
}
set listed [dict get $listed_by_mode $mode]

# Every mode is held to the functional models' tolerance, 2% of each clock's functional period, which
# the functional mode's flat tables give from the folder beside this one.
set tolerance {}
foreach corner $corners {
  set path [file join [file dirname $work] func flat_$corner.tsv]
  if {![file exists $path]} {
    error "compare_models: $path is missing, which gives the functional periods"
  }
  set channel [open $path]
  foreach line [lrange [split [string trim [read $channel]] \n] 1 end] {
    lassign [split $line \t] group port clock period
    if {![string is double -strict $period]} {
      error "compare_models: $path: cannot read '$line'"
    }
    dict set tolerance $clock [expr {$share * $period}]
  }
  close $channel
}

proc read_table {path} {
  if {![file exists $path]} {
    error "compare_models: $path is missing"
  }
  set file [open $path]
  set lines [split [string trim [read $file]] \n]
  close $file
  if {[lindex $lines 0] ne "group\tport\tclock\tperiod\tquantity\tns"} {
    error "compare_models: $path has no known header"
  }
  set rows {}
  foreach line [lrange $lines 1 end] {
    set fields [split $line \t]
    lassign $fields group port clock period quantity value
    if {[llength $fields] != 6 || ![string is double -strict $period] || $quantity ni {setup hold output_max output_min}
        || ($value ne "-" && ![string is double -strict $value])} {
      error "compare_models: $path: cannot read '$line'"
    }
    dict set rows [list $port $quantity] [list $group $clock $period $value]
  }
  if {![dict size $rows]} {
    error "compare_models: $path holds no port"
  }
  return $rows
}

set headings {setup setup hold hold output_max "output late" output_min "output early"}
set failures 0
set used {}
foreach corner $corners {
  set flat [read_table $work/flat_$corner.tsv]
  set model [read_table $work/model_$corner.tsv]
  if {[lsort [dict keys $flat]] ne [lsort [dict keys $model]]} {
    error "compare_models: the flat and model tables of $corner name different ports"
  }

  # largest difference, model less flat, for each group and quantity
  set groups {}
  set worst {}
  set faults {}
  dict for {key row} $flat {
    lassign $key port quantity
    lassign $row group clock period flat_value
    set model_value [lindex [dict get $model $key] 3]
    dict set groups $group ports $port 1
    if {![dict exists $tolerance $clock]} {
      error "compare_models: no functional period of $clock"
    }
    set limit [dict get $tolerance $clock]
    dict set groups $group limit $clock $limit
    if {$flat_value eq "-" && $model_value eq "-"} {
      continue
    }
    set is_listed [expr {[dict exists $listed $port] && [lindex [dict get $listed $port] 0] eq $quantity}]
    if {$flat_value eq "-" || $model_value eq "-"} {
      lappend faults [list $port $quantity "flat $flat_value, model $model_value"]
      continue
    }
    set difference [expr {$model_value - $flat_value}]
    if {![dict exists $worst $group $quantity] || abs($difference) > abs([lindex [dict get $worst $group $quantity] 0])} {
      dict set worst $group $quantity [list $difference $port]
    }
    if {abs($difference) > $limit} {
      if {$is_listed} {
        dict set used $port 1
        puts [format "%s: %s %s differs by %+.3f ns, listed: %s" $corner $port $quantity $difference [lindex [dict get $listed $port] 1]]
      } else {
        lappend faults [list $port $quantity [format "flat %.3f ns, model %.3f ns, %+.3f ns against %.3f" $flat_value $model_value $difference $limit]]
      }
    }
  }

  puts ""
  puts "$mode mode, $corner corner: model less flat timing, largest difference in ns"
  puts [format "%-16s %5s  %-20s %-20s %-20s %-20s %s" group ports {*}[dict values $headings] limit]
  dict for {group facts} $groups {
    set cells {}
    foreach quantity [dict keys $headings] {
      if {[dict exists $worst $group $quantity]} {
        lassign [dict get $worst $group $quantity] difference port
        lappend cells [format "%+.3f %s" $difference $port]
      } else {
        lappend cells -
      }
    }
    set limits [join [lmap {clock limit} [dict get $facts limit] { format "%.3f %s" $limit $clock }] ", "]
    puts [format "%-16s %5d  %-20s %-20s %-20s %-20s %s" $group [dict size [dict get $facts ports]] {*}$cells $limits]
  }
  foreach fault [lrange $faults 0 19] {
    lassign $fault port quantity text
    puts "$corner: $port $quantity: $text"
  }
  if {[llength $faults] > 20} {
    puts "$corner: [expr {[llength $faults] - 20}] more differences over the limit"
  }
  incr failures [llength $faults]
}

dict for {port reason} $listed {
  if {![dict exists $used $port]} {
    puts "listed but within the limit at every corner: $port [lindex $reason 0]"
    incr failures
  }
}
puts ""
if {$failures} {
  puts "MODELS FAIL: $failures differences"
  exit 1
}
puts "MODELS PASS: every port within [expr {round($share * 100)}]% of its clock's functional period of flat timing, but those listed"
