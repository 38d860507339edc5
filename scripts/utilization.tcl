# run from the project's root; FLOW_DIR names the build folder, CHECK_STAGE the stage (final),
# NETLIST the synthesized netlist
set stage_input [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "final"}]
set with_constraints 0
source flow/open.tcl
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# instances of synthesis, less its buffers and ties, which placement and repair replace
set text [read [open $::env(NETLIST)]]
set synthesized 0
foreach {- master name} [regexp -all -inline -line {^\s*(sg13g2_\w+)\s+\\?(\S+)\s+\($} $text] {
  if {[string match sg13g2_buf_* $master] || [string match sg13g2_tie* $master]} continue
  set from_synthesis($name) 1
  incr synthesized
}
if {!$synthesized} {
  error "utilization: no cells read from $::env(NETLIST)"
}

# area by kind
proc area_of {master} {
  global units
  expr {[$master getWidth] * double([$master getHeight]) / ($units * $units)}
}
foreach kind {macro netlist tree hold repair tie diode spare fill} {
  set area($kind) 0.0
  set count($kind) 0
}
set missing 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match eco_spare_* [$inst getName]]} {
    set kind spare
  } elseif {[string match sg13g2_fill_* $name] || [string match sg13g2_decap_* $name]} {
    set kind fill
  } elseif {$name eq $antenna_diode} {
    set kind diode
  } elseif {[string match sg13g2_tie* $name]} {
    set kind tie
  } elseif {[info exists from_synthesis([string map {\\ {}} [$inst getName]])]} {
    set kind netlist
  } else {
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} { set output [$iterm getNet] }
    }
    if {$output ne "" && $output ne "NULL" && [$output getSigType] eq "CLOCK"} {
      set kind tree
    } elseif {[string match hold* [$inst getName]]} {
      set kind hold
    } else {
      set kind repair
    }
  }
  set area($kind) [expr {$area($kind) + [area_of $master]}]
  incr count($kind)
}
set netlist_left $count(netlist)

set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($units * $units)}]
set starting [expr {($area(netlist) + $area(macro)) / $core_area}]
set placed [expr {($area(netlist) + $area(macro) + $area(tree) + $area(hold) + $area(repair) + $area(tie) + $area(diode) + $area(spare)) / $core_area}]

set report [open $flow_dir/utilization_$stage_input.txt w]
foreach kind {macro netlist tree hold repair tie diode spare fill} {
  puts [format "%-8s %6d cells %10.0f um2" $kind $count($kind) $area($kind)]
  puts $report [format "%s %d %.1f" $kind $count($kind) $area($kind)]
}
puts [format "utilization: %.1f%% from the netlist and macros (outline derived at %.1f%%), %.1f%% with tree, repair, ties, diodes and spares, core %.0f um2" \
  [expr {100 * $starting}] [expr {100 * $target_utilization}] [expr {100 * $placed}] $core_area]
puts $report [format "starting %.4f placed %.4f core %.1f" $starting $placed $core_area]
close $report

# The outline is frozen at the size derived for the 12-column netlist at the target, so the
# netlist must still fit it at no more than a point over the target.
if {$netlist_left < 0.9 * $synthesized} {
  error "utilization: only $netlist_left of $synthesized cells of synthesis are in the layout"
}
if {$starting > $target_utilization + 0.01} {
  error [format "utilization: %.1f%% is over %.1f%%, a point above the outline's %.1f%%" [expr {100 * $starting}] \
    [expr {100 * ($target_utilization + 0.01)}] [expr {100 * $target_utilization}]]
}
puts "utilization: pass"
