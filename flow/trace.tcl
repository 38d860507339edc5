# The input port behind a pin, through buffers, inverters and clock gates, as {port inversions}; empty behind any other cell.
proc trace_back {iterm} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return {} }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list [$bterm getName] $inversions] }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return {} }
    set inst [$driver getInst]
    switch -glob [[$inst getMaster] getName] {
      sg13g2_buf_* { set iterm [$inst findITerm A] }
      sg13g2_inv_* { set iterm [$inst findITerm A]; incr inversions }
      sg13g2_slgcp_1 { set iterm [$inst findITerm CLK] }
      default { return {} }
    }
  }
  return {}
}

# the clock port of a register, empty if its clock comes inverted or from logic
proc clock_root {inst} {
  set source [trace_back [$inst findITerm CLK]]
  if {[llength $source] != 2 || [lindex $source 1] % 2} { return "" }
  lindex $source 0
}
