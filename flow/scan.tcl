set stage_input spares
set with_constraints 0
source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/trace.tcl
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan: port scan_en has no net"
}

# every flop by its scan twin, under its own name and in its own group
set replaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![dict exists $scan_twins [$master getName]]} continue
  set name [$inst getName]
  set group [$inst getGroup]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      lappend pins [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins [$master getName]]] $name]
  dict for {pin net} $pins {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $scan_enable
  if {$group ne "NULL"} {
    $group addInst $twin
  }
  incr replaced
}
puts "scan: $replaced flops replaced"

# clock gates open in scan shift
set gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set enable [$inst findITerm SCE]
  lassign [trace_back $enable] port inversions
  if {$port ne "scan_en" || $inversions % 2} {
    puts "scan: clock gate [$inst getName] gets its test enable from scan_en"
    $enable disconnect
    $enable connect $scan_enable
  }
  incr gates
}
puts "scan: $gates clock gates"

# no other storage element may stay outside the chains
set scan_masters [dict values $scan_twins]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] in $scan_masters || [$master getName] eq "sg13g2_slgcp_1"} continue
  if {[$master isSequential]} {
    error "scan: [$inst getName] ([$master getName]) has no scan twin"
  }
}

write_db $flow_dir/scan.odb
write_def $flow_dir/scan.def
