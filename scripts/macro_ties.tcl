# run from the project's root; FLOW_DIR names the build folder, CHECK_STAGE the stage (final)
# Every BIST input of each SRAM must be held at 0 by a tie cell, and A_DLY and B_DLY at 1, so
# that the memory self-test reaches the arrays only through the functional pins.
set stage_input [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "final"}]
set with_constraints 0
source flow/open.tcl
set block [ord::get_db_block]

set failures 0
set macros 0
set checked 0

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match RM_IHPSG13_* [$master getName]]} {
    continue
  }
  incr macros
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[string match *_BIST_* $pin]} {
      set want sg13g2_tielo
    } elseif {$pin in {A_DLY B_DLY}} {
      set want sg13g2_tiehi
    } else {
      continue
    }
    incr checked
    set net [$iterm getNet]
    set driver ""
    if {$net ne "NULL"} {
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [[[$other getInst] getMaster] getName]
        }
      }
    }
    if {$driver ne $want} {
      puts "FAIL [$inst getName]/$pin is driven by '$driver', not by $want"
      incr failures
    }
  }
}

# a port's BIST inputs are five controls, the address and two 32-bit words: 78 pins on a 512-word
# macro and 77 on a 256-word one, with one DLY pin a port
set expected [expr {4 * 2 * 79 + 2 * 2 * 78}]
if {$macros != 6 || $checked != $expected} {
  puts "FAIL found $macros macros and $checked tied pins, against 6 and $expected"
  incr failures
}
puts "macro ties: $checked pins of $macros macros, $failures failures"
if {$failures} {
  exit 1
}
