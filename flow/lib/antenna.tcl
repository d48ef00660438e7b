# Every placed cell with a pin on a trunk net is locked. Returns {cell status} pairs for unlock_cells.
proc lock_trunk_cells {} {
  set block [ord::get_db_block]
  set locked {}
  foreach clock {clk_core clk_reg clk_sample} {
    dict for {name kind} [clock_tree_nets $clock] {
      if {$kind ne "trunk"} continue
      foreach iterm [[$block findNet $name] getITerms] {
        set inst [$iterm getInst]
        set status [$inst getPlacementStatus]
        if {$status in {FIXED FIRM LOCKED COVER}} continue
        lappend locked [list $inst $status]
        $inst setPlacementStatus LOCKED
      }
    }
  }
  return $locked
}

proc unlock_cells {locked} {
  foreach item $locked {
    lassign $item inst status
    $inst setPlacementStatus $status
  }
}
