# run from the project's root; FLOW_DIR names the build folder, CHECK_STAGE the stage (final)
# Counts the placed cells of the memory self-test: mem_test's own cells, the new registers of the
# slave and the crossings, the gates that mem_test's registers drive up to the next register or
# macro pin (the test multiplexers), and the gates that feed mem_test's registers from the
# previous registers (the comparators and the idle check), buffers included.
set stage_input [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "final"}]
set with_constraints 0
source flow/open.tcl
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc is_register {inst} {
  set master [$inst getMaster]
  expr {[$master isBlock] || [$master isSequential] || [string match *slgcp* [$master getName]]}
}

# registers of the self-test, by instance name
set registers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match u_mem_test.* $name]
      || [regexp {^u_(ahb_slave|config_cdc|status_cdc)\.[^.]*(test|first_fail)} $name]} {
    lappend registers $inst
    set counted($inst) register
  }
}
if {![llength $registers]} {
  puts "FAIL no cell of the memory self-test in the layout"
  exit 1
}

# forward from the registers to the next register or macro pin
set frontier $registers
while {[llength $frontier]} {
  set next {}
  foreach inst $frontier {
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      if {[[$iterm getNet] getSigType] ne "SIGNAL"} continue
      foreach load [[$iterm getNet] getITerms] {
        set cell [$load getInst]
        if {![$load isInputSignal] || [info exists counted($cell)] || [is_register $cell]} continue
        set counted($cell) forward
        lappend next $cell
      }
    }
  }
  set frontier $next
}

# backward from the registers' inputs to the previous registers
set frontier $registers
while {[llength $frontier]} {
  set next {}
  foreach inst $frontier {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      if {[[$iterm getNet] getSigType] ne "SIGNAL"} continue
      if {[[$iterm getMTerm] getName] in {CLK SCE SCD RESET_B}} continue
      foreach driver [[$iterm getNet] getITerms] {
        set cell [$driver getInst]
        if {![$driver isOutputSignal] || [info exists counted($cell)] || [is_register $cell]} continue
        set counted($cell) backward
        lappend next $cell
      }
    }
  }
  set frontier $next
}

set total 0
set area 0.0
foreach kind {register forward backward} {
  set count($kind) 0
}
foreach inst [array names counted] {
  incr count($counted($inst))
  incr total
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * double([$master getHeight]) / ($units * $units)}]
}
puts [format "self-test cells: %d registers and named cells, %d gates driven by them, %d gates feeding them; %d in all, %.0f um2" \
  $count(register) $count(forward) $count(backward) $total $area]
if {$total > 3600} {
  puts "FAIL $total cells, more than 3600"
  exit 1
}
