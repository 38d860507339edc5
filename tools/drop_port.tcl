# tclsh tools/drop_port.tcl NETLIST PORT OUT: the netlist with PORT turned into a wire, for the
# equivalence check, whose reference lacks the scan outputs.
lassign $argv source port target
set channel [open $source]
set text [read $channel]
close $channel
set header {module\s+\S+\s*\(([^;]*)\);}
if {![regexp $header $text -> ports]} {
  error "drop_port: no module header in $source"
}
set kept [lmap name [split $ports ","] { expr {[string trim $name] eq $port ? [continue] : [string trim $name]} }]
if {[llength $kept] == [llength [split $ports ","]]} {
  error "drop_port: $source has no port $port"
}
regsub $header $text "module [lindex [regexp -inline {module\s+(\S+)} $text] 1] ([join $kept {, }]);" text
if {![regsub "output(\\s+\\\[\[^\]\]*\\\])?\\s+$port\\s*;" $text "wire\\1 $port;" text]} {
  error "drop_port: $source declares no output $port"
}
set channel [open $target w]
puts -nonewline $channel $text
close $channel
