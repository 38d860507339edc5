# Spare inputs are tied here, after the flow's tie repair, which would give each pin a tie of its
# own. A tie takes the slot that the spare stage held for it in its cluster.
source [file dirname [info script]]/spare_cluster.tcl
set block [ord::get_db_block]
set db [ord::get_db]

set spare_clusters [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^eco_spare_(\d+)_(.+)$} [$inst getName] -> index role]} {
    dict set spare_clusters $index $role $inst
  }
}
if {![dict size $spare_clusters]} {
  error "spare ties: the design holds no spare cluster"
}

set spare_tie_count 0
set spare_tied_pins 0
dict for {index cells} $spare_clusters {
  set members [spare_members [dict exists $cells gate] [dict exists $cells flop_hclk]]
  set ties [spare_ties [spare_constants $members]]
  set slots [lsort -dictionary [lsearch -all -inline -glob [dict keys $cells] slot_*]]
  if {[llength $slots] != [llength $ties]} {
    error "spare ties: cluster $index holds [llength $slots] slots for [llength $ties] ties"
  }
  foreach slot $slots tie $ties {
    lassign $tie value pins
    set place [dict get $cells $slot]
    lassign [$place getLocation] x y
    set orient [$place getOrient]
    odb::dbInst_destroy $place
    set suffix [string range $slot 5 end]
    set master [expr {$value eq "low" ? "sg13g2_tielo" : "sg13g2_tiehi"}]
    set tie_inst [odb::dbInst_create $block [$db findMaster $master] eco_spare_${index}_tie_$suffix]
    $tie_inst setOrient $orient
    $tie_inst setLocation $x $y
    $tie_inst setPlacementStatus FIRM
    set net [odb::dbNet_create $block eco_spare_${index}_${value}_$suffix]
    [$tie_inst findITerm [expr {$value eq "low" ? "L_LO" : "L_HI"}]] connect $net
    foreach pin $pins {
      lassign $pin role name
      [[dict get $cells $role] findITerm $name] connect $net
      incr spare_tied_pins
    }
    $tie_inst setDoNotTouch 1
    $net setDoNotTouch 1
    incr spare_tie_count
  }
  # logic and diodes stay as placed; the flops and the gate stay free for the tree builder
  dict for {role inst} $cells {
    if {![string match flop* $role] && $role ne "gate" && ![string match slot_* $role]} {
      $inst setDoNotTouch 1
    }
  }
}
puts "spare ties: $spare_tie_count ties on $spare_tied_pins pins in [dict size $spare_clusters] clusters"
