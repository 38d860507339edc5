# usage: tclsh scripts/scan_chains.tcl NETLIST CHAIN_FILE
if {[llength $argv] != 2} {
  puts stderr "usage: tclsh scripts/scan_chains.tcl NETLIST CHAIN_FILE"
  exit 2
}
lassign $argv netlist_file chain_file
source [file dirname [info script]]/../flow/settings.tcl

proc fail {text} {
  puts stderr "scan_chains: $text"
  exit 1
}

proc plain {name} {
  string trim [string map {\\ {}} $name]
}

# cells of the netlist, the reset pin of each, and the nets of tie-high cells
set handle [open $netlist_file]
set masters {}
set ties {}
set name ""
while {[gets $handle line] >= 0} {
  set line [string trimleft $line]
  if {[string match sg13g2_* $line] || [string match RM_* $line]} {
    if {![regexp {^(\S+)\s+(\\\S+|\S+)\s*\(} $line -> master instance]} {
      fail "unparsed cell: [string range $line 0 60]"
    }
    set name [plain $instance]
    dict set masters $name $master
  }
  foreach pin {RESET_B L_HI} {
    if {[string first ".${pin}(" $line] < 0} continue
    if {![regexp [format {\.%s\s*\(([^()]*)\)} $pin] $line -> net]} {
      fail "unparsed pin: [string range $line 0 60]"
    }
    if {$pin eq "L_HI"} {
      dict set ties [plain $net] 1
    } else {
      set reset_of($name) [plain $net]
    }
  }
}
close $handle
if {[dict size $masters] == 0} {
  fail "no cells read from $netlist_file"
}

set scan_masters [dict values $scan_twins]
set scan_flops {}
set lockups 0
dict for {name master} $masters {
  if {$master in $scan_masters} {
    lappend scan_flops $name
  } elseif {$master eq $lockup_master} {
    incr lockups
  } elseif {[regexp {^sg13g2_(s?df|dl[hl])} $master]} {
    fail "$name ($master) is a storage cell outside the chains"
  }
}

# chains: index, length and flops in order
set handle [open $chain_file]
set chains {}
while {[gets $handle line] >= 0} {
  if {[string trim $line] eq ""} continue
  if {[catch {llength $line}] || [lindex $line 0] ne "chain"} {
    fail "unreadable line in $chain_file: [string range $line 0 60]"
  }
  lappend chains [lrange $line 1 end]
}
close $handle
if {[llength $chains] != $scan_chains} {
  fail "$chain_file lists [llength $chains] chains, not $scan_chains"
}

set plusargs {}
set total 0
set listed {}
foreach chain $chains {
  set flops [lmap name [lrange $chain 2 end] { plain $name }]
  lassign $chain index length
  if {$index != [llength $plusargs]} {
    fail "chain $index is out of order in $chain_file"
  }
  if {$length != [llength $flops]} {
    fail "chain $index gives $length flops and names [llength $flops]"
  }
  foreach flop $flops {
    if {![dict exists $masters $flop] || [dict get $masters $flop] ni $scan_masters} {
      fail "chain $index: $flop is not a scan flop of $netlist_file"
    }
    if {[dict exists $listed $flop]} {
      fail "chain $index: $flop is listed twice"
    }
    dict set listed $flop 1
  }
  incr total $length

  set last [lindex $flops end]
  set reset [expr {[info exists reset_of($last)] ? $reset_of($last) : ""}]
  set kind [expr {$reset ne "" && ![dict exists $ties $reset] && $reset ne "1'b1" ? "reset" : "no reset"}]
  puts stderr "chain $index: $length flops, last $last ($kind)"
  lappend plusargs "+length$index=$length"
}
if {$total != [llength $scan_flops]} {
  fail "the chains hold $total flops and $netlist_file has [llength $scan_flops] scan flops"
}
puts stderr "[llength $scan_flops] scan flops in $scan_chains chains, $lockups lockup latches"

# lengths for the shift
puts [join $plusargs " "]
