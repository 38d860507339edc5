# The cells that each step of a stage adds and removes, written to FLOW_DIR/STAGE_added.tsv as
# step, added or removed, instance and cell, one a line. The first call of a stage takes the cells
# as they are and starts the file; each later call writes what changed since the call before.
proc record_added {stage step} {
  global flow_dir
  set block [ord::get_db_block]
  set now [dict create]
  foreach inst [$block getInsts] {
    dict set now [$inst getName] [[$inst getMaster] getName]
  }
  set file $flow_dir/${stage}_added.tsv
  if {![info exists ::added_cells] || $::added_stage ne $stage} {
    set channel [open $file w]
    puts $channel "step\tchange\tinstance\tcell"
    close $channel
  } else {
    set channel [open $file a]
    set added 0
    set removed 0
    dict for {name cell} $now {
      if {![dict exists $::added_cells $name]} {
        puts $channel "$step\tadded\t$name\t$cell"
        incr added
      }
    }
    dict for {name cell} $::added_cells {
      if {![dict exists $now $name]} {
        puts $channel "$step\tremoved\t$name\t$cell"
        incr removed
      }
    }
    close $channel
    puts "$stage: $step added $added cells and removed $removed"
  }
  set ::added_stage $stage
  set ::added_cells $now
}

# every cell placed at the end of a stage
proc check_all_placed {stage} {
  set unplaced {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isPlaced]} { lappend unplaced [$inst getName] }
  }
  if {[llength $unplaced]} {
    error "$stage: [llength $unplaced] cells not placed, such as [join [lrange $unplaced 0 4] {, }]"
  }
}
