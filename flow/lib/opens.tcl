# Boxes of a via placed at x y, as {layer xmin ymin xmax ymax}
proc via_boxes {via x y} {
  global open_via_cache
  set name [$via getName]
  if {![info exists open_via_cache($name)]} {
    set boxes {}
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} { error "via $name has a box without a layer" }
      lappend boxes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {![llength $boxes]} { error "via $name has no boxes" }
    set open_via_cache($name) $boxes
  }
  set placed {}
  foreach box $open_via_cache($name) {
    lassign $box layer x0 y0 x1 y1
    lappend placed [list $layer [expr {$x0 + $x}] [expr {$y0 + $y}] [expr {$x1 + $x}] [expr {$y1 + $y}]]
  }
  return $placed
}

# Pin boxes of a master terminal in the master's frame
proc master_pin_boxes {mterm} {
  global open_pin_cache
  set key "[[$mterm getMaster] getName]/[$mterm getName]"
  if {[info exists open_pin_cache($key)]} { return $open_pin_cache($key) }
  set boxes {}
  foreach mpin [$mterm getMPins] {
    if {[llength [$mpin getPolygonGeometry]]} { error "$key has a polygon pin" }
    foreach box [$mpin getGeometry] {
      if {[$box isVia]} { error "$key has a via in its pin" }
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} { error "$key has a pin box without a layer" }
      lappend boxes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {![llength $boxes]} { error "$key has no pin shapes" }
  set open_pin_cache($key) $boxes
  return $boxes
}

# Pin boxes of an instance terminal in the block's frame
proc iterm_boxes {iterm} {
  set inst [$iterm getInst]
  lassign [$inst getOrigin] ox oy
  set orient [$inst getOrient]
  set placed {}
  foreach box [master_pin_boxes [$iterm getMTerm]] {
    lassign $box layer x0 y0 x1 y1
    switch -- $orient {
      R0    { set box [list $x0 $y0 $x1 $y1] }
      R90   { set box [list [expr {-$y1}] $x0 [expr {-$y0}] $x1] }
      R180  { set box [list [expr {-$x1}] [expr {-$y1}] [expr {-$x0}] [expr {-$y0}]] }
      R270  { set box [list $y0 [expr {-$x1}] $y1 [expr {-$x0}]] }
      MY    { set box [list [expr {-$x1}] $y0 [expr {-$x0}] $y1] }
      MX    { set box [list $x0 [expr {-$y1}] $x1 [expr {-$y0}]] }
      MXR90 { set box [list $y0 $x0 $y1 $x1] }
      MYR90 { set box [list [expr {-$y1}] [expr {-$x1}] [expr {-$y0}] [expr {-$x0}]] }
      default { error "[$inst getName] has orientation $orient" }
    }
    lassign $box x0 y0 x1 y1
    lappend placed [list $layer [expr {$x0 + $ox}] [expr {$y0 + $oy}] [expr {$x1 + $ox}] [expr {$y1 + $oy}]]
  }

  # The transform is checked against the database's own bounding box of the terminal.
  set bbox [$iterm getBBox]
  set xs [concat {*}[lmap box $placed { list [lindex $box 1] [lindex $box 3] }]]
  set ys [concat {*}[lmap box $placed { list [lindex $box 2] [lindex $box 4] }]]
  if {[tcl::mathfunc::min {*}$xs] != [$bbox xMin] || [tcl::mathfunc::max {*}$xs] != [$bbox xMax] ||
      [tcl::mathfunc::min {*}$ys] != [$bbox yMin] || [tcl::mathfunc::max {*}$ys] != [$bbox yMax]} {
    error "[$inst getName]/[[$iterm getMTerm] getName] pin boxes disagree with its bounding box"
  }
  return $placed
}

# Shapes of a routed wire, as a list of pieces, each a list of boxes {layer xmin ymin xmax ymax}: one
# piece per segment, per via and per patch. Segment widths follow the path's rule, and ends extend by half
# the width unless the point gives its own extension. A branch, a short or a virtual wire only starts a new
# path at its first point and adds no metal, so whether it connects is left to the shapes. With
# only_patches, the patches alone.
proc wire_pieces {wire {only_patches 0}} {
  set pieces {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set point {}
  while {1} {
    # decoder codes: 0 to 3 start a path, 4 and 5 are points, 6 and 7 vias, 8 a patch, 9 and 10 terminals,
    # 11 a rule and 12 the end
    set op [$decoder next]
    switch -- $op {
      0 - 1 - 2 - 3 {
        set layer [$decoder getLayer]
        set rule ""
        set width [$layer getWidth]
        set point {}
      }
      4 - 5 {
        if {$op == 4} {
          lassign [$decoder getPoint] x y
          set extension [expr {$width / 2}]
        } else {
          lassign [$decoder getPoint_ext] x y extension
        }
        if {[llength $point]} {
          lassign $point px py pext
          set half [expr {$width / 2}]
          if {$px == $x && $py == $y} {
            set extension [expr {max($extension, $pext)}]
            if {!$only_patches} { lappend pieces [list [list [$layer getName] [expr {$x - $extension}] [expr {$y - $extension}] [expr {$x + $extension}] [expr {$y + $extension}]]] }
          } elseif {$py == $y} {
            if {$px < $x} { set box [list [expr {$px - $pext}] [expr {$y - $half}] [expr {$x + $extension}] [expr {$y + $half}]] } \
            else { set box [list [expr {$x - $extension}] [expr {$y - $half}] [expr {$px + $pext}] [expr {$y + $half}]] }
            if {!$only_patches} { lappend pieces [list [list [$layer getName] {*}$box]] }
          } elseif {$px == $x} {
            if {$py < $y} { set box [list [expr {$x - $half}] [expr {$py - $pext}] [expr {$x + $half}] [expr {$y + $extension}]] } \
            else { set box [list [expr {$x - $half}] [expr {$y - $extension}] [expr {$x + $half}] [expr {$py + $pext}]] }
            if {!$only_patches} { lappend pieces [list [list [$layer getName] {*}$box]] }
          } else {
            error "diagonal segment on [$layer getName] from $px $py to $x $y"
          }
        }
        set point [list $x $y $extension]
      }
      6 - 7 {
        if {![llength $point]} { error "via without a point" }
        set via [expr {$op == 6 ? [$decoder getVia] : [$decoder getTechVia]}]
        lassign $point x y
        if {!$only_patches} { lappend pieces [via_boxes $via $x $y] }

        # The path goes on in the via's other layer, with the rule's width there.
        set bottom [$via getBottomLayer]
        set top [$via getTopLayer]
        if {[$layer getName] eq [$bottom getName]} { set layer $top } \
        elseif {[$layer getName] eq [$top getName]} { set layer $bottom } \
        else { error "via [$via getName] does not land on [$layer getName]" }
        set width [$layer getWidth]
        if {$rule ne ""} {
          set layer_rule [$rule getLayerRule $layer]
          if {$layer_rule ne "NULL"} { set width [$layer_rule getWidth] }
        }
        set point [list $x $y [expr {$width / 2}]]
      }
      8 {
        if {![llength $point]} { error "patch without a point" }
        # The decoder's rectangle call takes references that Tcl cannot pass, so the offsets are read from
        # the wire's data, the rectangle code followed by three operands.
        set index [$decoder getJunctionId]
        set codes [lmap offset {0 1 2 3} { expr {[$wire getOpcode [expr {$index + $offset}]] & 31} }]
        if {$codes ne {14 11 11 11}} { error "patch codes $codes at $index" }
        lassign [lmap offset {0 1 2 3} { $wire getData [expr {$index + $offset}] }] dx0 dy0 dx1 dy1
        lassign $point x y
        lappend pieces [list [list [$layer getName] [expr {$x + min($dx0, $dx1)}] [expr {$y + min($dy0, $dy1)}] \
          [expr {$x + max($dx0, $dx1)}] [expr {$y + max($dy0, $dy1)}]]]
      }
      9 - 10 {}
      11 {
        set layer_rule [$decoder getRule]
        set rule [$layer_rule getNonDefaultRule]
        if {$rule eq "NULL"} { set rule "" }
        set width [$layer_rule getWidth]
      }
      12 { break }
      default { error "wire opcode $op" }
    }
  }
  return $pieces
}

# Pieces joined by shapes that overlap or share an edge on one layer. Returns the root of every piece.
proc join_pieces {pieces} {
  set parent {}
  set boxes {}
  set index 0
  foreach piece $pieces {
    lappend parent $index
    foreach box $piece { dict lappend boxes [lindex $box 0] [list {*}[lrange $box 1 4] $index] }
    incr index
  }

  dict for {layer items} $boxes {
    set active {}
    foreach item [lsort -integer -index 0 $items] {
      lassign $item x0 y0 x1 y1 node
      set kept {}
      foreach other $active {
        lassign $other ox0 oy0 ox1 oy1 onode
        if {$ox1 < $x0} continue
        lappend kept $other
        set overlap_y [expr {min($y1, $oy1) - max($y0, $oy0)}]
        if {$overlap_y < 0 || ($overlap_y == 0 && min($x1, $ox1) == $x0)} continue

        set a $node
        while {[lindex $parent $a] != $a} { set a [lindex $parent $a] }
        lset parent $node $a
        set b $onode
        while {[lindex $parent $b] != $b} { set b [lindex $parent $b] }
        lset parent $onode $b
        if {$a != $b} { lset parent $a $b }
      }
      lappend kept $item
      set active $kept
    }
  }

  set roots {}
  for {set node 0} {$node < $index} {incr node} {
    set root $node
    while {[lindex $parent $root] != $root} { set root [lindex $parent $root] }
    lappend roots $root
  }
  return $roots
}

# Signal nets whose wires leave their pins in more than one piece, written to the report with the terminals
# of each piece. A net that cannot be traced (an unknown wire code, a special wire, a pin without shapes)
# counts as well. The optional list of net names restricts the check. Returns the count.
proc check_opens {report_file {nets {}}} {
  set block [ord::get_db_block]
  if {$block eq "NULL"} { error "check_opens: no block loaded" }
  if {[llength $nets]} {
    set selected {}
    foreach name $nets {
      set net [$block findNet $name]
      if {$net eq "NULL"} { error "check_opens: no net $name" }
      lappend selected $net
    }
  } else {
    set selected [$block getNets]
  }

  set start [clock milliseconds]
  set checked 0
  set single 0
  set one_cell 0
  set unconnected 0
  set open_lines {}
  set undecided_lines {}
  foreach net $selected {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]

    # TERMINALS
    set terms {}
    set cells {}
    foreach iterm [$net getITerms] {
      lappend terms $iterm
      lappend cells [[$iterm getInst] getName]
    }
    foreach bterm [$net getBTerms] { lappend terms $bterm }
    if {![llength $terms]} { incr unconnected; continue }
    if {[llength $terms] == 1} { incr single; continue }
    if {![llength [$net getBTerms]] && [llength [lsort -unique $cells]] == 1} { incr one_cell; continue }
    incr checked

    # TRACE
    set failed [catch {
      if {[llength [$net getSWires]]} { error "special wires on a signal net" }
      set pieces {}
      set labels {}
      foreach iterm [$net getITerms] {
        lappend pieces [iterm_boxes $iterm]
        lappend labels "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
      foreach bterm [$net getBTerms] {
        set boxes {}
        foreach bpin [$bterm getBPins] {
          if {[$bpin getPlacementStatus] eq "NONE"} { error "port [$bterm getName] is not placed" }
          foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL"} { error "port [$bterm getName] has a box without a layer" }
            lappend boxes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
        if {![llength $boxes]} { error "port [$bterm getName] has no shapes" }
        lappend pieces $boxes
        lappend labels [$bterm getName]
      }
      set wire [$net getWire]
      set wired [expr {$wire ne "NULL"}]
      if {$wired} { lappend pieces {*}[wire_pieces $wire] }
      set roots [join_pieces $pieces]
    } message]
    if {$failed} {
      lappend undecided_lines "$name undecided: $message"
      continue
    }

    # PIECES
    set groups {}
    foreach root [lrange $roots 0 [llength $terms]-1] label $labels { dict lappend groups $root $label }
    if {[dict size $groups] < 2} continue
    set total [llength [lsort -unique -integer $roots]]
    set rule [$net getNonDefaultRule]
    set rule [expr {$rule eq "NULL" ? "-" : [$rule getName]}]
    set line "$name $total [expr {$wired ? "wired" : "no-wire"}] $rule"
    set separator ":"
    dict for {root members} $groups {
      append line "$separator [join [lrange $members 0 2] " "]"
      if {[llength $members] > 3} { append line " and [expr {[llength $members] - 3}] more" }
      set separator " |"
    }
    lappend open_lines $line
  }

  if {![llength $nets] && !$checked} { error "check_opens: no signal net to trace" }
  set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
  set summary [format "opens: %d open and %d undecided of %d signal nets traced in %.0f s; skipped %d single-pin, %d on one cell, %d without pins" \
    [llength $open_lines] [llength $undecided_lines] $checked $seconds $single $one_cell $unconnected]
  set file [open $report_file w]
  puts $file "# net, pieces, wiring, rule: terminals of each piece that holds any"
  foreach line $open_lines { puts $file $line }
  foreach line $undecided_lines { puts $file $line }
  puts $file $summary
  close $file
  puts $summary
  return [expr {[llength $open_lines] + [llength $undecided_lines]}]
}

# Detailed routing that survives DRT-1231, a pin left without an access point after an incremental change,
# on nets that the change did not touch. The router names the pins in its messages only, which are read
# back from a copy of the output. A route run again in the same session after the error kept 1,061
# violations that no iteration removed (run r1c), so the wires of every net on the named cells are removed,
# the database is written to retry_db and the session exits with code 3, for make to run the stage again
# from it in a new session. Without a retry_db, or on any other error, the stage stops.
proc detailed_route_retrying {retry_db args} {
  set block [ord::get_db_block]
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$args} message]
  set text [utl::teeStringEnd]
  if {!$failed} return
  # Nets held for the trunk routing order (lib/trunk.tcl) get their wires back first, and the room at the
  # SRAM pins goes, or the next session would keep it for good.
  if {[info exists ::sram_room]} { remove_sram_pin_room $::sram_room {} }
  if {[info exists ::held_nets]} {
    release_nets $::held_nets
    unset ::held_nets
    set_routing_layers -signal $::min_routing_layer-$::max_routing_layer -clock [lindex $::clock_layers 0]-$::max_routing_layer
  }
  fail_if {![string match *DRT-1231* $message]} "detailed_route: $message"
  set cells {}
  foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
    set cell [join [lrange [split $pin /] 0 end-1] /]
    if {$cell ni $cells} { lappend cells $cell }
  }
  fail_if {![llength $cells]} "detailed_route: DRT-1231 without a pin named in its messages"
  fail_if {$retry_db eq ""} "detailed_route: DRT-1231 on [join $cells {, }]"
  foreach name $cells {
    set inst [$block findInst $name]
    fail_if {$inst eq "NULL"} "detailed_route: DRT-1231 on $name, which is not in the block"
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
  }
  write_db $retry_db
  puts "detailed_route: DRT-1231 on [join $cells {, }]; their nets' wires removed, $retry_db written for a new session"
  exit 3
}

# Room at the SRAM pins. The trunk route runs before the SRAM pin nets are routed, and a trunk wire held in
# front of a pin left that pin's net no way in (a met4 short at PB2's dout1[17] on trial-B3). While the
# trunk nets are routed, each SRAM pin on met3 or met4 gets an obstruction on both layers, from the pin
# out to reach um beyond the macro's edge and 0.3 um wider on each side. Returns the obstructions made,
# for remove_sram_pin_room.
proc add_sram_pin_room {{reach 3.0}} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set out [expr {round($reach * $dbu)}]
  set side [expr {round(0.3 * $dbu)}]
  set layers [list [$tech findLayer met3] [$tech findLayer met4]]
  set made {}
  foreach inst [sram_instances] {
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] mx0 my0 mx1 my1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      foreach shape [$iterm getGeometries] {
        lassign $shape layer rect
        if {[$layer getName] ni {met3 met4}} continue
        lassign [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] x0 y0 x1 y1
        if {$y0 - $my0 < $dbu} {
          set room [list [expr {$x0 - $side}] [expr {$my0 - $out}] [expr {$x1 + $side}] $y1]
        } elseif {$my1 - $y1 < $dbu} {
          set room [list [expr {$x0 - $side}] $y0 [expr {$x1 + $side}] [expr {$my1 + $out}]]
        } elseif {$x0 - $mx0 < $dbu} {
          set room [list [expr {$mx0 - $out}] [expr {$y0 - $side}] $x1 [expr {$y1 + $side}]]
        } elseif {$mx1 - $x1 < $dbu} {
          set room [list $x0 [expr {$y0 - $side}] [expr {$mx1 + $out}] [expr {$y1 + $side}]]
        } else {
          continue
        }
        foreach room_layer $layers { lappend made [odb::dbObstruction_create $block $room_layer {*}$room] }
      }
    }
  }
  set ::sram_room $made
  return $made
}

# Removes the obstructions and returns the names of the trunk nets whose met3 or met4 wiring lies in
# them, where the trunk route could not keep out.
proc remove_sram_pin_room {made trunk_nets} {
  unset -nocomplain ::sram_room
  set block [ord::get_db_block]
  set boxes {}
  foreach obstruction $made {
    set box [$obstruction getBBox]
    lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbObstruction_destroy $obstruction
  }
  set inside {}
  foreach name $trunk_nets {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} continue
    foreach segment [wire_segments $wire] {
      lassign $segment layer x0 y0 x1 y1
      foreach box $boxes {
        lassign $box room_layer rx0 ry0 rx1 ry1
        if {$layer eq $room_layer && $x0 < $rx1 && $rx0 < $x1 && $y0 < $ry1 && $ry0 < $y1} {
          lappend inside $name
          break
        }
      }
      if {[lindex $inside end] eq $name} break
    }
  }
  return $inside
}
