source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/lib/kit.tcl
source [file dirname [info script]]/lib/timing.tcl
set_thread_count $::env(THREADS)

load_stage $build_dir/2_floorplan.odb func
set unstitched [check_constrained $build_dir/3_gplace.setup]

# SRAM PIN CELLS
# Each SRAM input is driven by its own flop and each read data pin drives one gate. These cells are placed
# beside their pins and held there before the rest is placed, so the pin nets stay a few microns long (the
# data pins allow 27.56 fF and the address pins a steep edge) and the logic behind them is drawn to both
# faces of every macro. A pin with more than one cell on its net stops the run.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set gap [expr {round($sram_cell_gap * $dbu)}]
set site_dbu [expr {round(0.46 * $dbu)}]
set row_dbu [expr {round(2.72 * $dbu)}]

# free sites of every row: taps, macros (with the gap) and the keep-out are taken
array set taken {}
array set blocked {}
proc take {row first count} {
  global taken
  for {set site $first} {$site < $first + $count} {incr site} { set taken($row,$site) 1 }
}
proc is_free {row first count} {
  global taken blocked
  if {[info exists blocked($row)]} {
    foreach {low high} $blocked($row) {
      if {$first < $high && $first + $count > $low} { return 0 }
    }
  }
  for {set site $first} {$site < $first + $count} {incr site} {
    if {[info exists taken($row,$site)]} { return 0 }
  }
  return 1
}
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$row getSiteCount] [$row getOrient]]
}
set rows [lsort -integer -index 0 $rows]
set rows_at {}
foreach entry $rows { dict lappend rows_at [lindex $entry 0] $entry }
set bottom [lindex $rows 0 0]

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} continue
  set box [$inst getBBox]
  set margin [expr {[$master isBlock] ? $gap : 0}]
  set x0 [expr {[$box xMin] - $margin}]
  set x1 [expr {[$box xMax] + $margin}]
  set y0 [expr {[$box yMin] - $margin}]
  set y1 [expr {[$box yMax] + $margin}]
  set entries {}
  for {set y [expr {$bottom + max(0, ($y0 - $bottom) / $row_dbu) * $row_dbu}]} {$y < $y1} {incr y $row_dbu} {
    if {[dict exists $rows_at $y]} { lappend entries {*}[dict get $rows_at $y] }
  }
  foreach entry $entries {
    lassign $entry y row_x sites orient
    if {$y + $row_dbu <= $y0} continue
    set first [expr {max(0, ($x0 - $row_x) / $site_dbu)}]
    set last [expr {min($sites, ($x1 - $row_x + $site_dbu - 1) / $site_dbu)}]
    if {[$master isBlock]} { lappend blocked($y) $first $last } else { take $y $first [expr {$last - $first}] }
  }
}

# cells and their targets, pin by pin
set pin_cells {}
foreach sram [sram_instances] {
  set box [$sram getBBox]
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $pin in {clk0 clk1}} continue
    set others [lmap other [$net getITerms] { expr {$other eq $iterm ? [continue] : $other} }]
    if {![llength $others] && [$iterm isOutputSignal]} continue
    fail_if {[llength $others] != 1 || [llength [$net getBTerms]]} "[$sram getName]/$pin has [llength $others] cells on its net"
    set other [lindex $others 0]
    if {[$iterm isInputSignal]} {
      fail_if {![$other isOutputSignal]} "[$sram getName]/$pin is not driven by a cell"
    }
    set cell [$other getInst]
    set pin_box [$iterm getBBox]
    set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set py [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    # the macro edge nearest the pin faces the cell
    set edges [list \
      [expr {$py - [$box yMin]}] bottom [expr {[$box yMax] - $py}] top \
      [expr {$px - [$box xMin]}] left [expr {[$box xMax] - $px}] right]
    set nearest [lindex [lsort -real -stride 2 -index 0 $edges] 1]
    set width [[$cell getMaster] getWidth]
    switch $nearest {
      bottom { set target [list [expr {$px - $width / 2}] [expr {[$box yMin] - $gap - $row_dbu}]] }
      top    { set target [list [expr {$px - $width / 2}] [expr {[$box yMax] + $gap}]] }
      left   { set target [list [expr {[$box xMin] - $gap - $width}] [expr {$py - $row_dbu / 2}]] }
      right  { set target [list [expr {[$box xMax] + $gap}] [expr {$py - $row_dbu / 2}]] }
    }
    lappend pin_cells [list $cell {*}$target]
  }
}

# Cells go one by one, nearest the macro first, to the free row position closest to the target.
set placed 0
set worst 0
foreach entry $pin_cells {
  lassign $entry cell target_x target_y
  set count [expr {[[$cell getMaster] getWidth] / $site_dbu}]
  set best ""
  foreach row $rows {
    lassign $row y row_x sites orient
    set dy [expr {abs($y - $target_y)}]
    if {$dy > 40 * $row_dbu} continue
    if {$best ne "" && $dy >= [lindex $best 0]} continue
    set site [expr {round(double($target_x - $row_x) / $site_dbu)}]
    for {set step 0} {$step < 400} {incr step} {
      set cost [expr {$dy + $step * $site_dbu}]
      if {$best ne "" && $cost >= [lindex $best 0]} break
      set found ""
      foreach candidate [list [expr {$site - $step}] [expr {$site + $step}]] {
        if {$candidate >= 0 && $candidate + $count <= $sites && [is_free $y $candidate $count]} { set found $candidate; break }
      }
      if {$found ne ""} { set best [list $cost $y [expr {$row_x + $found * $site_dbu}] $found $orient]; break }
    }
  }
  fail_if {$best eq ""} "no free site near the SRAM pin of [$cell getName]"
  lassign $best cost y x site orient
  take $y $site $count
  $cell setOrient $orient
  $cell setLocation $x $y
  hold_sram_pin_cell $cell
  set worst [expr {max($worst, $cost)}]
  incr placed
}
puts [format "SRAM pin cells placed and held: %d, farthest %.1f um from its target" $placed [expr {double($worst) / $dbu}]]

# GLOBAL PLACEMENT
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
global_placement -timing_driven -density $place_density

estimate_parasitics -placement
set report [open $build_dir/3_gplace.rpt w]
puts $report "unstitched scan pins $unstitched"
puts $report [format "SRAM pin cells held beside their pins %d, farthest %.1f um from the target" $placed [expr {double($worst) / $dbu}]]
puts $report [timing_summary]
close $report
write_db $build_dir/3_gplace.odb
