# usage: tclsh scripts/stil_chains.tcl NETLIST PROTOCOL INCLUDE
if {[llength $argv] != 3} {
  puts stderr "usage: tclsh scripts/stil_chains.tcl NETLIST PROTOCOL INCLUDE"
  exit 2
}
lassign $argv netlist_file protocol_file include_file
source [file dirname [info script]]/../flow/settings.tcl

proc fail {text} {
  puts stderr "stil_chains: $text"
  exit 1
}

# cells of the netlist
set handle [open $netlist_file]
set masters {}
while {[gets $handle line] >= 0} {
  set line [string trimleft $line]
  if {![string match sg13g2_* $line] && ![string match RM_* $line]} continue
  if {![regexp {^(\S+)\s+(\\\S+|\S+)\s*\(} $line -> master instance]} {
    fail "unparsed cell: [string range $line 0 60]"
  }
  if {[string index $instance 0] eq "\\"} {
    set instance [string range $instance 1 end]
  }
  dict set masters $instance $master
}
close $handle
if {[dict size $masters] == 0} {
  fail "no cells read from $netlist_file"
}

set scan_masters [dict values $scan_twins]

# tokens of the protocol: quoted names and expressions, braces, semicolons and words
set handle [open $protocol_file]
set text [read $handle]
close $handle
set tokens {}
set lines {}
set line_number 1
set length [string length $text]
set index 0
while {$index < $length} {
  set char [string index $text $index]
  set pair [string range $text $index [expr {$index + 1}]]
  if {$char eq "\n"} {
    incr line_number
    incr index
    continue
  }
  if {[string is space $char]} {
    incr index
    continue
  }
  if {$pair eq "//"} {
    set end [string first "\n" $text $index]
    set index [expr {$end < 0 ? $length : $end}]
    continue
  }
  if {$pair eq "/*"} {
    set end [string first "*/" $text [expr {$index + 2}]]
    if {$end < 0} {
      fail "$protocol_file:$line_number: unclosed /*"
    }
    incr line_number [regexp -all {\n} [string range $text $index $end]]
    set index [expr {$end + 2}]
    continue
  }

  # an annotation is one token that keeps its braces, so that no bare word can be taken for it
  if {[regexp -start $index -indices {\AAnn\s*\{\*} $text opening]} {
    set end [string first "*\}" $text [lindex $opening 1]]
    if {$end < 0} {
      fail "$protocol_file:$line_number: unclosed annotation"
    }
    set token [string range $text [expr {[lindex $opening 1] - 1}] [expr {$end + 1}]]
    lappend tokens $token
    lappend lines $line_number
    incr line_number [regexp -all {\n} [string range $text $index $end]]
    set index [expr {$end + 2}]
    continue
  }
  if {$pair eq "\{*"} {
    fail "$protocol_file:$line_number: an annotation body without Ann"
  }
  set breaks 0
  if {$char eq "\"" || $char eq "'"} {
    set end [string first $char $text [expr {$index + 1}]]
    if {$end < 0} {
      fail "$protocol_file:$line_number: unclosed $char"
    }
    set token [string range $text $index $end]
    set breaks [regexp -all {\n} $token]
    if {$char eq "\"" && $breaks > 0} {
      fail "$protocol_file:$line_number: a quoted name runs over a line end"
    }
    set index [expr {$end + 1}]
  } elseif {$char in {\{ \} ;}} {
    set token $char
    incr index
  } else {
    regexp -start $index -indices {[^\s{};\"']+} $text range
    set token [string range $text {*}$range]
    set index [expr {[lindex $range 1] + 1}]
  }
  lappend tokens $token
  lappend lines $line_number
  incr line_number $breaks
}

proc unquote {token} {
  if {[string index $token 0] eq "\""} {
    return [string range $token 1 end-1]
  }
  return $token
}

proc where {position} {
  global protocol_file lines
  return "$protocol_file:[lindex $lines $position]"
}

# the end of the block that opens at a brace
proc block_end {open} {
  global tokens
  set depth 0
  for {set position $open} {$position < [llength $tokens]} {incr position} {
    switch -- [lindex $tokens $position] {
      "\{" { incr depth }
      "\}" {
        incr depth -1
        if {$depth == 0} {
          return $position
        }
      }
    }
  }
  fail "[where $open]: the block is not closed"
}

# statements of a block: lists of tokens, without the semicolon
proc statements {first last} {
  global tokens
  set result {}
  set statement {}
  for {set position $first} {$position <= $last} {incr position} {
    set token [lindex $tokens $position]
    if {$token eq ";"} {
      lappend result [list [lindex $statement 1] $statement]
      set statement {}
    } elseif {$token eq "\{" || $token eq "\}"} {
      fail "[where $position]: a block where a statement was expected"
    } else {
      if {$statement eq ""} {
        lappend statement $position
      }
      lappend statement $token
    }
  }
  if {$statement ne ""} {
    fail "[where [lindex $statement 0]]: statement without a semicolon"
  }
  return $result
}

# chain blocks of every ScanStructures block
set chain_blocks {}
set structures 0
set position 0
set count [llength $tokens]
while {$position < $count} {
  set token [lindex $tokens $position]
  set open $position
  while {$open < $count && [lindex $tokens $open] ni {\{ ;}} {
    incr open
  }
  if {$open == $count} {
    fail "[where $position]: $token has no end"
  }
  if {[lindex $tokens $open] eq ";"} {
    set position [expr {$open + 1}]
    continue
  }
  set close [block_end $open]
  if {$token eq "ScanStructures"} {
    incr structures
    set inner [expr {$open + 1}]
    while {$inner < $close} {
      set keyword [lindex $tokens $inner]
      set chain_open [expr {$inner + 2}]
      if {$keyword ne "ScanChain" || [lindex $tokens $chain_open] ne "\{"} {
        fail "[where $inner]: $keyword in ScanStructures is not read"
      }
      set chain_close [block_end $chain_open]
      lappend chain_blocks [list [unquote [lindex $tokens [expr {$inner + 1}]]] $inner $chain_open $chain_close]
      set inner [expr {$chain_close + 1}]
    }
  }
  set position [expr {$close + 1}]
}
if {$structures == 0} {
  fail "$protocol_file has no ScanStructures block"
}
if {[llength $chain_blocks] != $scan_chains} {
  fail "$protocol_file defines [llength $chain_blocks] chains, not $scan_chains"
}

# chains by their scan_in bit
set problems {}
set listed {}
set listed_flops 0
set listed_latches 0
foreach block $chain_blocks {
  lassign $block chain_name start open close
  set fields {}
  foreach item [statements [expr {$open + 1}] [expr {$close - 1}]] {
    lassign $item keyword statement
    set at [lindex $statement 0]
    set values [lmap token [lrange $statement 2 end] { unquote $token }]
    switch -- $keyword {
      ScanLength - ScanIn - ScanOut - ScanEnable {
        if {[llength $values] != 1} {
          fail "[where $at]: $keyword takes one value"
        }
        dict set fields $keyword [lindex $values 0]
      }
      ScanInversion {
        if {$values ne "0"} {
          fail "[where $at]: chain $chain_name is inverted, which the bench does not model"
        }
      }
      ScanMasterClock - ScanSlaveClock {
        foreach clock $values {
          if {$clock ni {clk hclk}} {
            fail "[where $at]: $clock is not a test clock"
          }
        }
      }
      ScanCells {
        set entries {}
        foreach token [lrange $statement 2 end] {
          if {[regexp {^\{\*\s*lockup latch "([^"]+)"\s*\*\}$} $token -> latch]} {
            lappend entries [list latch $latch]
          } elseif {[string match "\{\**" $token]} {
            fail "[where $at]: the annotation $token in chain $chain_name is not read"
          } elseif {[string index $token 0] eq "\"" || [regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $token]} {
            lappend entries [list cell [unquote $token]]
          } else {
            fail "[where $at]: cell $token of chain $chain_name is not read"
          }
        }
        if {[llength $entries] == 0} {
          fail "[where $at]: chain $chain_name names no cells"
        }
        dict set fields ScanCells [list $entries $at]
      }
      default {
        fail "[where $at]: $keyword in ScanChain is not read"
      }
    }
  }
  foreach keyword {ScanLength ScanIn ScanOut ScanEnable ScanCells} {
    if {![dict exists $fields $keyword]} {
      fail "[where $start]: chain $chain_name has no $keyword"
    }
  }
  if {![regexp {^scan_in\[(\d+)\]$} [dict get $fields ScanIn] -> chain] || $chain >= $scan_chains} {
    fail "[where $start]: chain $chain_name starts at [dict get $fields ScanIn], not at a scan_in bit"
  }
  if {[dict get $fields ScanOut] ne "scan_out\[$chain\]"} {
    fail "[where $start]: chain $chain_name ends at [dict get $fields ScanOut], not at scan_out\[$chain\]"
  }
  if {[dict get $fields ScanEnable] ne "scan_en"} {
    fail "[where $start]: chain $chain_name shifts on [dict get $fields ScanEnable], not on scan_en"
  }
  if {[info exists cells_of($chain)]} {
    fail "[where $start]: two chains start at scan_in\[$chain\]"
  }

  # Flop positions from scan_in, and the flop that each lockup latch follows. ScanCells holds the
  # shift stages alone, and a lockup latch stands in an annotation at its place.
  lassign [dict get $fields ScanCells] entries at
  set flops {}
  set latches {}
  set place 0
  set previous ""
  set stages 0
  foreach entry $entries {
    lassign $entry listed_as name
    if {$listed_as eq "cell"} {
      incr stages
    }
    if {[dict exists $listed $name]} {
      lappend problems "chain $chain, place $place: $name is also listed in chain [dict get $listed $name]"
    }
    dict set listed $name $chain
    if {![dict exists $masters $name]} {
      lappend problems "chain $chain, place $place: $name is not in $netlist_file"
      set kind missing
    } elseif {[dict get $masters $name] in $scan_masters} {
      set kind flop
    } elseif {[dict get $masters $name] eq $lockup_master} {
      set kind latch
    } else {
      lappend problems "chain $chain, place $place: $name is a [dict get $masters $name], not a scan flop or lockup latch"
      set kind missing
    }
    if {$kind eq "latch" && $listed_as eq "cell"} {
      lappend problems "chain $chain, place $place: lockup latch $name is listed in ScanCells as a shift stage, not in an annotation"
    } elseif {$kind eq "flop" && $listed_as eq "latch"} {
      lappend problems "chain $chain, place $place: scan flop $name is named in a lockup latch annotation"
    }
    if {$kind eq "latch"} {
      if {$previous ne "flop"} {
        lappend problems "chain $chain, place $place: lockup latch $name does not follow a flop"
      }
      lappend latches [list $name $place [expr {[llength $flops] - 1}]]
    } elseif {$kind eq "flop"} {
      lappend flops [list $name $place]
    }
    set previous $kind
    incr place
  }
  if {[dict get $fields ScanLength] != $stages} {
    lappend problems "chain $chain: ScanLength [dict get $fields ScanLength] against $stages cells in ScanCells ([where $at])"
  }
  if {[dict get $fields ScanLength] != [llength $flops]} {
    lappend problems "chain $chain: ScanLength [dict get $fields ScanLength] against [llength $flops] flops named ([where $at])"
  }
  set cells_of($chain) [list $flops $latches]
  incr listed_flops [llength $flops]
  incr listed_latches [llength $latches]
}
set unlisted {}
dict for {name master} $masters {
  if {($master in $scan_masters || $master eq $lockup_master) && ![dict exists $listed $name]} {
    lappend unlisted $name
  }
}
if {[llength $unlisted] > 0} {
  lappend problems "[llength $unlisted] scan cells of $netlist_file are in no chain: [join [lrange [lsort $unlisted] 0 9] {, }]"
}
foreach problem $problems {
  puts stderr "stil_chains: $problem"
}
if {[llength $problems] > 0} {
  fail "the chains of $protocol_file do not match $netlist_file"
}

# the bench's view of the chains: names, places in the file, and Q of every cell
proc reference {name} {
  if {[regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $name]} {
    return "dut.$name.Q"
  }
  if {[regexp {\s} $name]} {
    fail "$name cannot be written as a Verilog name"
  }
  return "dut.\\$name .Q"
}

proc literal {name} {
  return "\"[string map {\\ \\\\ \" \\\"} $name]\""
}

set most_flops 1
set most_latches 1
set flop_counts {}
set latch_counts {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lassign $cells_of($chain) flops latches
  lappend flop_counts [llength $flops]
  lappend latch_counts [llength $latches]
  set most_flops [expr {max($most_flops, [llength $flops])}]
  set most_latches [expr {max($most_latches, [llength $latches])}]
}

set names {}
set reads {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lassign $cells_of($chain) flops latches
  set position 0
  foreach flop $flops {
    lassign $flop name place
    lappend names "    flop_name\[$chain\]\[$position\] = [literal $name];"
    lappend names "    flop_place\[$chain\]\[$position\] = $place;"
    lappend reads "    flop_q\[$chain\]\[$position\] = [reference $name];"
    incr position
  }
  set position 0
  foreach latch $latches {
    lassign $latch name place after
    lappend names "    latch_name\[$chain\]\[$position\] = [literal $name];"
    lappend names "    latch_place\[$chain\]\[$position\] = $place;"
    lappend names "    latch_after\[$chain\]\[$position\] = $after;"
    lappend reads "    latch_q\[$chain\]\[$position\] = [reference $name];"
    incr position
  }
}

set handle [open $include_file.new w]
puts $handle "// made by scripts/stil_chains.tcl from $protocol_file"
puts $handle "localparam int CHAIN_FLOPS \[NUM_CHAINS\] = '{[join $flop_counts {, }]};"
puts $handle "localparam int CHAIN_LATCHES \[NUM_CHAINS\] = '{[join $latch_counts {, }]};"
puts $handle "localparam int MOST_FLOPS = $most_flops;"
puts $handle "localparam int MOST_LATCHES = $most_latches;"
puts $handle ""
puts $handle "logic \[MOST_FLOPS-1:0\] flop_q \[NUM_CHAINS\];"
puts $handle "string flop_name \[NUM_CHAINS\]\[MOST_FLOPS\];"
puts $handle "int flop_place \[NUM_CHAINS\]\[MOST_FLOPS\];"
puts $handle "logic latch_q \[NUM_CHAINS\]\[MOST_LATCHES\];"
puts $handle "string latch_name \[NUM_CHAINS\]\[MOST_LATCHES\];"
puts $handle "int latch_place \[NUM_CHAINS\]\[MOST_LATCHES\];"
puts $handle "int latch_after \[NUM_CHAINS\]\[MOST_LATCHES\];"
puts $handle ""
puts $handle "function automatic void name_cells();"
puts $handle [join $names \n]
puts $handle "endfunction"
puts $handle ""
puts $handle "function automatic void read_cells();"
puts $handle [join $reads \n]
puts $handle "endfunction"
close $handle
file rename -force $include_file.new $include_file

puts stderr "$listed_flops flops and $listed_latches lockup latches in $scan_chains chains of $protocol_file"
