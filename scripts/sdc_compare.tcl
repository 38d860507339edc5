# tclsh scripts/sdc_compare.tcl REPORT VOTE_LOOP DIR: the sign-off report, the vote loop slacks on its
# parasitics, and the folder of figures that sdc_read_back.tcl wrote for each mode and corner
package require json
lassign $argv report_file vote_file check_dir
set limit 0.010

set channel [open $report_file]
set report [json::json2dict [read $channel]]
close $channel
set figures [dict get $report figures]
set items {}
foreach item [dict get $report checks slack items] {
  dict set items [dict get $item name] [dict get $item text]
}

set vote {}
set channel [open $vote_file]
foreach line [split [string trim [read $channel]] \n] {
  lassign $line corner check slack
  dict set vote $corner,$check $slack
}
close $channel

set failures 0
set rows {}
foreach mode {func shift capture} {
  foreach corner {slow fast} {
    set measured {}
    set file [file join $check_dir ${mode}_$corner.txt]
    if {[file exists $file]} {
      set channel [open $file]
      set measured [string trim [read $channel]]
      close $channel
    }

    # the sign-off command's own name of the corner, as in slow_1p08V_125C
    set names [lmap key [dict keys $figures] {
      if {![regexp "^setup_slack_${mode}_(${corner}_\\S+)_ns\$" $key -> name]} continue
      set name
    }]
    if {[llength $names] != 1} {
      puts "sdc_compare: the report has [llength $names] corners named $corner in mode $mode"
      incr failures
      continue
    }
    set name [lindex $names 0]

    set expected {}
    foreach {figure key} [list setup setup_slack_${mode}_${name}_ns hold hold_slack_${mode}_${name}_ns \
                            arrival_clk clock_arrival_clk_${mode}_${name}_ns arrival_hclk clock_arrival_hclk_${mode}_${name}_ns] {
      if {[dict exists $figures $key]} {
        dict set expected $figure [dict get $figures $key]
      }
    }
    foreach figure {output_setup output_hold} {
      set key $figure/$mode/$name
      if {[dict exists $items $key] && [regexp {^(-?[0-9.]+(?:e-?[0-9]+)?) ns} [dict get $items $key] -> slack]} {
        dict set expected $figure $slack
      }
    }
    if {$mode eq "func"} {
      foreach check {setup hold} {
        if {[dict exists $vote $corner,$check]} {
          dict set expected vote_$check [dict get $vote $corner,$check]
        }
      }
    }

    foreach figure {setup hold output_setup output_hold vote_setup vote_hold arrival_clk arrival_hclk} {
      if {$figure in {vote_setup vote_hold} && $mode ne "func"} {
        continue
      }
      set sign_off [expr {[dict exists $expected $figure] ? [dict get $expected $figure] : ""}]
      set read_back [expr {[dict exists $measured $figure] ? [dict get $measured $figure] : ""}]
      if {$sign_off eq "" || $read_back eq ""} {
        set shown [lmap value [list $sign_off $read_back] { expr {$value eq "" ? "-" : [format %.4f $value]} }]
        lappend rows [list $mode $corner $figure {*}$shown missing]
        incr failures
        continue
      }
      set difference [expr {$read_back - $sign_off}]
      set verdict [expr {abs($difference) > $limit ? "over" : ""}]
      if {$verdict ne ""} {
        incr failures
      }
      lappend rows [list $mode $corner $figure [format %.4f $sign_off] [format %.4f $read_back] \
        [format "%+.1f ps %s" [expr {$difference * 1000}] $verdict]]
    }
  }
}

puts [format "%-6s %-5s %-13s %9s %9s  %s" mode corner figure sign-off read-back difference]
foreach row $rows {
  puts [format "%-6s %-5s %-13s %9s %9s  %s" {*}$row]
}
if {$failures} {
  puts "sdc_compare: $failures figures missing or more than [expr {$limit * 1000}] ps apart"
  exit 1
}
puts "sdc_compare: every figure within [expr {$limit * 1000}] ps"
