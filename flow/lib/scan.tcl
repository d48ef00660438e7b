# The clock port that reaches a clock pin through buffers, inverters and clock gates, or "" if none does.
proc clock_source {iterm} {
  set seen 0
  while {$seen < 64} {
    incr seen
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {__s?dlclkp_} $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {__(clk)?(buf|inv|dlybuf)} $master]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Up the west half of the strip and down the east half, in bands of the given height, alternating direction
# inside each band.
proc snake_order {insts band} {
  set xs [lsort -integer [lmap inst $insts { lindex [center $inst] 0 }]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set halves {west {} east {}}
  foreach inst $insts {
    lassign [center $inst] x y
    dict lappend halves [expr {$x < $middle ? "west" : "east"}] [list [expr {$y / $band}] $x $inst]
  }
  set order {}
  foreach half {west east} rising {1 0} {
    set entries [dict get $halves $half]
    set bands [lsort -integer -unique [lmap entry $entries { lindex $entry 0 }]]
    if {!$rising} { set bands [lreverse $bands] }
    set flip 0
    foreach number $bands {
      set row [lsort -integer -index 1 [lmap entry $entries { expr {[lindex $entry 0] == $number ? $entry : [continue]} }]]
      if {$flip} { set row [lreverse $row] }
      foreach entry $row { lappend order [lindex $entry 2] }
      set flip [expr {!$flip}]
    }
  }
  return $order
}

# A synchronizer's first stage must not end a chain, since its output would then leave the block.
proc synchronizer_stage {inst} {
  regexp {(^|[./])(release_|clear_)?meta(\\?\[[0-9]+\\?\])?_reg$} [$inst getName]
}

proc end_off_synchronizer {order} {
  for {set i [expr {[llength $order] - 1}]} {$i >= 0} {incr i -1} {
    if {![synchronizer_stage [lindex $order $i]]} break
  }
  if {$i < 0} { error "every flop of the chain is a synchronizer's first stage" }
  return [concat [lreplace $order $i $i] [list [lindex $order $i]]]
}

proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  $iterm connect $net
}

# The net on a flop's Q, created if the output was unused.
proc output_net {inst} {
  set iterm [$inst findITerm Q]
  if {[$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
  $iterm connect $net
  return $net
}

# A flop whose output drives an SRAM pin hands the chain on through a buffer beside it, so that the pin's net
# keeps its one cell beside the pin and no wire runs from it to the next flop of the chain (run back-3: 49
# SRAM input nets reached up to 513 um so, and repair then buffered them far from the pins). Other nets are
# returned as they are.
proc scan_tap {inst net} {
  set sram 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} { set sram 1 }
  }
  if {!$sram} { return $net }
  set block [ord::get_db_block]
  regsub -all {[^A-Za-z0-9_]+} [$inst getName] _ name
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2] ${name}_scan_tap]
  $buffer setLocation {*}[center $inst]
  $buffer setPlacementStatus PLACED
  set tap [odb::dbNet_create $block ${name}_scan_tap_net]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $tap
  incr ::scan_tap_count
  return $tap
}

# The output port leaves its old driver (a tie cell) and is driven from the net through a new buffer placed
# beside the given instance.
proc drive_port {port net beside} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]
  foreach iterm [$port_net getITerms] {
    if {![$iterm isOutputSignal]} { error "$port: its net has a load [[$iterm getInst] getName]" }
    set driver [$iterm getInst]
    $iterm disconnect
    set unused 1
    foreach other [$driver getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { set unused 0 }
    }
    if {$unused && [regexp {__conb_} [[$driver getMaster] getName]]} { odb::dbInst_destroy $driver }
  }
  regsub -all {[^A-Za-z0-9_]} $port _ name
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2]
  set buffer [odb::dbInst_create $block $master ${name}_buffer]
  $buffer setLocation {*}[center $beside]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $port_net
}

# One buffer for each tile of the given size, placed at the middle of the pins it takes over from the net.
# Returns the new buffers' inputs, which are left on the net.
proc buffer_tiles {net iterms tile master prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set size [expr {round($tile * $dbu)}]
  set groups {}
  foreach iterm $iterms {
    lassign [center [$iterm getInst]] x y
    dict lappend groups [list [expr {$x / $size}] [expr {$y / $size}]] $iterm
  }
  set inputs {}
  set cell [[ord::get_db] findMaster $master]
  set index 0
  dict for {key members} $groups {
    set xs 0
    set ys 0
    foreach iterm $members {
      lassign [center [$iterm getInst]] x y
      incr xs $x
      incr ys $y
    }
    set name ${prefix}_$index
    set buffer [odb::dbInst_create $block $cell $name]
    $buffer setLocation [expr {$xs / [llength $members]}] [expr {$ys / [llength $members]}]
    $buffer setPlacementStatus PLACED
    set branch [odb::dbNet_create $block ${name}_net]
    foreach iterm $members {
      if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
      $iterm connect $branch
    }
    [$buffer findITerm X] connect $branch
    [$buffer findITerm A] connect $net
    lappend inputs [$buffer findITerm A]
    incr index
  }
  return $inputs
}
