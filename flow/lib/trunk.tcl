# TRUNK SEGMENTS
# The judgement of scripts/trunk_report.tcl, shared with the routing stages, which print its counts.
#
# A segment below met3 is a pin stub when it touches a pin shape of its own net in plan view, directly or
# through another stub that does. From a pin, the access needs a via to met2 at most one met2 pitch away and
# a via to the trunk on the first met3 track that the trunk's own rule allows, one rule pitch (width plus
# spacing) further. A stub may therefore reach beyond its pin shape by the met2 pitch plus the rule's met3
# pitch, plus half its own width. A longer stub, or one that reaches no pin, is a wrong segment.

set trunk_layers {met3 met4}
set stub_layers {li1 met1 met2}

proc trunk_micron {value} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [format %.3f [expr {double($value) / $dbu}]]
}

proc boxes_overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}
}

# How far a box reaches out of another on any side
proc box_beyond {inner outer} {
  lassign $inner ix0 iy0 ix1 iy1
  lassign $outer ox0 oy0 ox1 oy1
  expr {max(0, $ox0 - $ix0, $oy0 - $iy0, $ix1 - $ox1, $iy1 - $oy1)}
}

# {name layer box} for every pin shape of cells and ports on a net
proc pin_shapes {net} {
  set shapes {}
  foreach iterm [$net getITerms] {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    foreach shape [$iterm getGeometries] {
      lassign $shape layer rect
      lappend shapes [list $name [$layer getName] [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]]
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [$bterm getName] [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
      }
    }
  }
  return $shapes
}

# Trunk nets of the three clocks as a dict of net name to clock
proc trunk_net_clocks {} {
  set nets {}
  foreach clock {clk_core clk_reg clk_sample} {
    dict for {name kind} [clock_tree_nets $clock] {
      if {$kind eq "trunk"} { dict set nets $name $clock }
    }
  }
  return $nets
}

# Every segment of every trunk net judged. Returns a dict: nets (name to clock), segments (count), totals
# (layer,count and layer,length), verdicts (verdict to count), reaches (allowances, dbu), listing (a line a
# segment), failures (a line a wrong net or segment), wrong (a list {net layer box width length beyond
# verdict pin} a wrong segment).
proc judge_trunk_segments {} {
  global trunk_layers stub_layers
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set met2_pitch [[$tech findLayer met2] getPitch]
  set nets [trunk_net_clocks]
  set listing {}
  set failures {}
  set wrong {}
  set segment_count 0
  set totals {}
  set verdict_counts {}
  set reaches {}
  set stub_kinds {join 0 own 0}
  dict for {name clock} $nets {
    set net [$block findNet $name]
    set rule [$net getNonDefaultRule]
    set rule_sizes {}
    foreach layer_name [concat $stub_layers $trunk_layers] {
      set layer [$tech findLayer $layer_name]
      set layer_rule [expr {$rule eq "NULL" ? "NULL" : [$rule getLayerRule $layer]}]
      if {$layer_rule eq "NULL"} {
        dict set rule_sizes $layer_name {- -}
      } else {
        dict set rule_sizes $layer_name [list [$layer_rule getWidth] [$layer_rule getSpacing]]
      }
    }
    set reach ""
    if {$rule eq "NULL"} {
      lappend failures "$name: no non-default rule"
    } else {
      foreach layer_name $trunk_layers {
        set layer [$tech findLayer $layer_name]
        lassign [dict get $rule_sizes $layer_name] rule_width rule_spacing
        if {$rule_width eq "-" || $rule_width < 2 * [$layer getWidth] || $rule_spacing < 2 * [$layer getSpacing]} {
          lappend failures "$name: rule [$rule getName] on $layer_name is not double width and spacing"
        }
      }
      lassign [dict get $rule_sizes met3] rule_width rule_spacing
      if {$rule_width ne "-"} {
        set reach [expr {$met2_pitch + $rule_width + $rule_spacing}]
        lappend reaches $reach
      }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      lappend failures "$name: no wires"
      continue
    }
    set segments [wire_segments $wire]
    if {![llength $segments]} {
      lappend failures "$name: no wire segments"
      continue
    }

    # Stubs take the pins they touch, then the pins of the stubs they touch.
    set pins [pin_shapes $net]
    set reached {}
    set index 0
    foreach segment $segments {
      set box [lrange $segment 1 4]
      set layer_name [lindex $segment 0]
      if {$layer_name in $stub_layers} {
        set level [[$tech findLayer $layer_name] getRoutingLevel]
        foreach pin $pins {
          lassign $pin pin_name pin_layer pin_box
          if {[[$tech findLayer $pin_layer] getRoutingLevel] <= $level && [boxes_overlap $box $pin_box]} { dict lappend reached $index $pin }
        }
      }
      incr index
    }
    set changed 1
    while {$changed} {
      set changed 0
      set index 0
      foreach segment $segments {
        if {[lindex $segment 0] in $stub_layers && ![dict exists $reached $index]} {
          set other 0
          foreach neighbour $segments {
            if {[dict exists $reached $other] && [boxes_overlap [lrange $segment 1 4] [lrange $neighbour 1 4]]} {
              dict set reached $index [dict get $reached $other]
              set changed 1
              break
            }
            incr other
          }
        }
        incr index
      }
    }

    # Groups of stubs joined in plan view, and the pins that each group touches, to tell a stub that joins
    # two pins of the net below met3 from one that runs from its pin to the net's own met3.
    set group_of {}
    set group_pins {}
    set index 0
    foreach segment $segments {
      if {[lindex $segment 0] in $stub_layers && ![dict exists $group_of $index]} {
        set queue [list $index]
        dict set group_of $index $index
        set names {}
        while {[llength $queue]} {
          set queue [lassign $queue member]
          if {[dict exists $reached $member]} {
            foreach pin [dict get $reached $member] { if {[lindex $pin 0] ni $names} { lappend names [lindex $pin 0] } }
          }
          set other 0
          foreach neighbour $segments {
            if {[lindex $neighbour 0] in $stub_layers && ![dict exists $group_of $other] &&
                [boxes_overlap [lrange [lindex $segments $member] 1 4] [lrange $neighbour 1 4]]} {
              dict set group_of $other $index
              lappend queue $other
            }
            incr other
          }
        }
        dict set group_pins $index [llength $names]
      }
      incr index
    }

    # Segments
    set index 0
    foreach segment $segments {
      lassign $segment layer_name x0 y0 x1 y1
      set box [list $x0 $y0 $x1 $y1]
      set layer [$tech findLayer $layer_name]
      set width [expr {min($x1 - $x0, $y1 - $y0)}]
      set length [expr {max($x1 - $x0, $y1 - $y0)}]
      incr segment_count
      dict incr totals $layer_name,count
      dict incr totals $layer_name,length $length
      set pin_name -
      set group_text -
      if {[dict exists $group_of $index]} { set group_text "[dict get $group_pins [dict get $group_of $index]]_pins" }
      set outside -
      set outside_dbu ""
      if {$layer_name in $trunk_layers} {
        set verdict [expr {$width >= 2 * [$layer getWidth] ? "trunk" : "narrow"}]
      } elseif {$layer_name ni $stub_layers} {
        set verdict layer
      } elseif {![dict exists $reached $index]} {
        set verdict "no_pin"
      } else {
        set outside ""
        foreach pin [dict get $reached $index] {
          lassign $pin name_of_pin pin_layer pin_box
          set distance [expr {[box_beyond $box $pin_box] - $width / 2}]
          if {$outside eq "" || $distance < $outside} {
            set outside $distance
            set pin_name $name_of_pin
          }
        }
        set verdict [expr {$reach ne "" && $outside <= $reach ? "stub" : "long_stub"}]
        if {$verdict eq "long_stub"} {
          dict incr stub_kinds [expr {[dict get $group_pins [dict get $group_of $index]] > 1 ? "join" : "own"}]
        }
        set outside_dbu [expr {$reach eq "" ? $outside : $outside - $reach}]
        set outside [trunk_micron $outside]
      }
      dict incr verdict_counts $verdict
      set rule_text {- -}
      if {[dict exists $rule_sizes $layer_name] && [lindex [dict get $rule_sizes $layer_name] 0] ne "-"} {
        set rule_text [lmap value [dict get $rule_sizes $layer_name] { trunk_micron $value }]
      }
      set line [format "%-36s %-5s %10s %10s %10s %10s %7s %9s %7s %7s %7s %-9s %-7s %s" $name $layer_name \
        [trunk_micron $x0] [trunk_micron $y0] [trunk_micron $x1] [trunk_micron $y1] [trunk_micron $width] [trunk_micron $length] \
        $outside {*}$rule_text $verdict $group_text $pin_name]
      lappend listing $line
      if {$verdict ni {trunk stub}} {
        lappend failures $line
        lappend wrong [list $name $layer_name $box $width $length $outside_dbu $verdict $pin_name]
      }
      incr index
    }
  }
  dict create nets $nets segments $segment_count totals $totals verdicts $verdict_counts reaches $reaches \
    listing $listing failures $failures wrong $wrong stub_kinds $stub_kinds
}

# One line of the judgement's counts, for a stage's log and report
proc trunk_counts_line {stage} {
  set judged [judge_trunk_segments]
  set verdicts [dict get $judged verdicts]
  set counts [lmap verdict {trunk stub long_stub no_pin narrow layer} {
    format "%s %d" $verdict [expr {[dict exists $verdicts $verdict] ? [dict get $verdicts $verdict] : 0}]
  }]
  set kinds [dict get $judged stub_kinds]
  format "trunk segments after %s: %d nets, %d segments, %s; %d wrong nets or segments; long stubs joining two pins %d, from one pin %d; %s" $stage \
    [dict size [dict get $judged nets]] [dict get $judged segments] [join $counts ", "] [llength [dict get $judged failures]] \
    [dict get $kinds join] [dict get $kinds own] [trunk_sink_spacing_line]
}

# The global router's gcells are 15 met2 pitches square from the die's origin.
proc gcell_size {} {
  set tech [ord::get_db_tech]
  expr {15 * [[$tech findLayer met2] getPitch]}
}

# Sinks of each trunk net by the gcell distance to the nearest other sink of the same net: 0 where two share
# a gcell, 1 where their gcells abut (sides or corners). Antenna diodes, which stand beside the pin that
# they protect, are left out. Returns a dict of distance (3 meaning 3 or more) to
# count, and the pairs at 0 and 1 in a list under the key pairs.
proc trunk_sink_spacing {} {
  set block [ord::get_db_block]
  # Before global routing the grid is the one that the router will make (gcell_size).
  set grid [$block getGCellGrid]
  if {$grid ne "NULL"} {
    set grid_x [$grid getGridX]
    set grid_y [$grid getGridY]
    fail_if {[llength $grid_x] < 2 || [llength $grid_y] < 2} "trunk_sink_spacing: empty gcell grid"
  } else {
    set die [$block getDieArea]
    set size [gcell_size]
    set grid_x {}
    for {set x 0} {$x < [$die xMax]} {incr x $size} { lappend grid_x $x }
    set grid_y {}
    for {set y 0} {$y < [$die yMax]} {incr y $size} { lappend grid_y $y }
  }
  set counts {0 0 1 0 2 0 3 0}
  set pairs {}
  dict for {name clock} [trunk_net_clocks] {
    set net [$block findNet $name]
    set cells {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [regexp {__diode_} [[[$iterm getInst] getMaster] getName]]} continue
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      lappend cells [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [grid_index $grid_x $x] [grid_index $grid_y $y]]
    }
    foreach cell $cells {
      lassign $cell pin column row
      set nearest 3
      set partner ""
      foreach other $cells {
        lassign $other other_pin other_column other_row
        if {$other_pin eq $pin} continue
        set distance [expr {min(3, max(abs($column - $other_column), abs($row - $other_row)))}]
        if {$distance < $nearest} { set nearest $distance; set partner $other_pin }
      }
      dict incr counts $nearest
      if {$nearest < 2} { lappend pairs [list $nearest $name $pin $partner] }
    }
  }
  dict set counts pairs $pairs
  return $counts
}

proc grid_index {lines value} {
  set index 0
  foreach line [lrange $lines 1 end] {
    if {$value < $line} break
    incr index
  }
  return $index
}

proc trunk_sink_spacing_line {} {
  set spacing [trunk_sink_spacing]
  format "trunk sinks by gcells to the nearest sink of their net: sharing %d, abutting %d, 2 apart %d, 3 or more %d" \
    [dict get $spacing 0] [dict get $spacing 1] [dict get $spacing 2] [dict get $spacing 3]
}

# The global route of the trunk nets, from their guides: guide boxes on each layer, and those below met3
# that hold no pin of their net, where the global router took a trunk net below its layers.
proc trunk_guides_line {} {
  global stub_layers
  set block [ord::get_db_block]
  set counts {}
  set off_pin 0
  set nets 0
  set no_guides 0
  dict for {name clock} [trunk_net_clocks] {
    set net [$block findNet $name]
    incr nets
    set guides [$net getGuides]
    if {![llength $guides]} { incr no_guides; continue }
    set pins [pin_shapes $net]
    foreach guide $guides {
      set layer_name [[$guide getLayer] getName]
      dict incr counts $layer_name
      if {$layer_name ni $stub_layers} continue
      set box [$guide getBox]
      set guide_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      set holds_pin 0
      foreach pin $pins { if {[boxes_overlap $guide_box [lindex $pin 2]]} { set holds_pin 1; break } }
      if {!$holds_pin} { incr off_pin }
    }
  }
  format "trunk guides after global routing: %d nets, %d without guides, boxes by layer %s; %d boxes below met3 off any pin" \
    $nets $no_guides [join [lmap {layer count} $counts { format "%s %d" $layer $count }] ", "] $off_pin
}


# ROUTING ORDER
# The trunk nets are detailed-routed alone, on met3 and met4, before the signal nets, and their wiring is
# then held while the signal nets are routed. The detailed router has no lowest layer for one net, and
# routes every net it is given again (wire type FIXED and dont_touch change nothing), so a held net is made
# special for the while: its wire is detached and kept in the block, its shapes are copied as special
# wires, which the router treats as fixed, and its guides are set aside. Trunk shapes on met3 and met4 are
# held grown by what the rule's spacing adds, so that a signal routed later at the default spacing keeps the
# rule's from the trunk.

# Hold the given nets. Returns what release_nets needs.
proc hold_nets {nets {grow_trunks 0}} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set grow {}
  if {$grow_trunks} {
    set rule [$block findNonDefaultRule clock_trunk]
    fail_if {$rule eq "NULL"} "hold_nets: no trunk rule in the database"
    foreach layer_name {met3 met4} {
      set layer [$tech findLayer $layer_name]
      set layer_rule [$rule getLayerRule $layer]
      dict set grow $layer_name [expr {max(0, [$layer_rule getSpacing] - [$layer getSpacing])}]
    }
  }
  set held {}
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net $nets {
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    $net clearGuides
    set wire [$net getWire]
    set wire_id ""
    if {$wire ne "NULL"} {
      set wire_id [$wire getId]
      set swire [odb::dbSWire_create $net ROUTED]
      set paths [odb::dbWirePathItr]
      $paths begin $wire
      while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
          set shape [$path_shape cget -shape]
          if {[$shape isVia]} {
            set point [$path_shape cget -point]
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            odb::dbSBox_create $swire $via [$point x] [$point y] NONE
          } else {
            set layer [$shape getTechLayer]
            set margin [expr {[dict exists $grow [$layer getName]] ? [dict get $grow [$layer getName]] : 0}]
            odb::dbSBox_create $swire $layer [expr {[$shape xMin] - $margin}] [expr {[$shape yMin] - $margin}] \
              [expr {[$shape xMax] + $margin}] [expr {[$shape yMax] + $margin}] NONE
          }
        }
      }
      # The path iterator skips the router's patches. Left out, a patch of a held trunk net on met3 stood
      # 0.155 um from a scan-enable wire that was routed beside it, with no router marker (run back-27).
      foreach piece [wire_pieces $wire 1] {
        foreach box $piece {
          lassign $box layer_name x0 y0 x1 y1
          set margin [expr {[dict exists $grow $layer_name] ? [dict get $grow $layer_name] : 0}]
          odb::dbSBox_create $swire [$tech findLayer $layer_name] [expr {$x0 - $margin}] [expr {$y0 - $margin}] \
            [expr {$x1 + $margin}] [expr {$y1 + $margin}] NONE
        }
      }
      $wire detach
    }
    # The router does not compute access points for special pins, and on a pin that kept one from an
    # earlier session it stopped with a segmentation fault while writing its own (run trial-B3).
    $net setSpecial
    foreach iterm [$net getITerms] {
      $iterm setSpecial
      $iterm clearPrefAccessPoints
    }
    lappend held [list $net $wire_id $guides]
  }
  return $held
}

proc release_nets {held} {
  set block [ord::get_db_block]
  foreach item $held {
    lassign $item net wire_id guides
    foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
    $net clearSpecial
    foreach iterm [$net getITerms] { $iterm clearSpecial }
    if {$wire_id ne ""} {
      set old [$net getWire]
      if {$old ne "NULL"} { odb::dbWire_destroy $old }
      [odb::dbWire_getWire $block $wire_id] attach $net
    }
    foreach guide $guides {
      lassign $guide layer via_layer x0 y0 x1 y1 congested jumper connected
      set made [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
      $made setIsJumper $jumper
      $made setIsConnectedToTerm $connected
    }
  }
}

# Signal and clock nets other than power and ground, split into trunk nets and the rest
proc routed_net_sets {} {
  set block [ord::get_db_block]
  set trunks [trunk_net_clocks]
  set trunk_nets {}
  set other_nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[dict exists $trunks [$net getName]]} { lappend trunk_nets $net } else { lappend other_nets $net }
  }
  list $trunk_nets $other_nets
}

# The detailed router keeps the design that it read at its first call in a session, so the nets held must
# be the same at every call of a session: a route with the signal nets held followed by one with the trunk
# nets held stopped on DRT-0218 for every signal net. The trunk route therefore has a session of its own.

# Route the trunk nets that have no wire alone on the trunk layers, every other net held. A net that keeps
# a marker loses its wire and is routed again, up to twice. Returns the names of the trunk nets still
# marked, whose wires are removed.
proc route_trunks_alone {retry_db trunk_drc args} {
  global clock_layers min_routing_layer max_routing_layer
  lassign [routed_net_sets] trunk_nets other_nets
  set unrouted [lmap net $trunk_nets {
    expr {[$net getWire] eq "NULL" && [odb::dbBoolProperty_find $net trunk_with_other_nets] eq "NULL" ? $net : [continue]}
  }]
  file delete -force $trunk_drc
  if {![llength $unrouted]} { return {} }
  set routed [lmap net $trunk_nets { expr {$net in $unrouted ? [continue] : $net} }]
  set start [clock seconds]
  set ::held_nets [hold_nets [concat $other_nets $routed]]
  # The diodes' legalization must not move a cell on a held net with a wire, which nothing would route
  # again: in the ECO rounds that is almost every cell.
  set wired_cells {}
  foreach item $::held_nets {
    lassign $item net wire_id
    if {$wire_id eq ""} continue
    foreach iterm [$net getITerms] { dict set wired_cells [$iterm getInst] 1 }
  }
  puts "trunk route: [llength $unrouted] trunk nets routed alone on [join $clock_layers { and }], [llength $::held_nets] nets held"
  set_routing_layers -signal [lindex $clock_layers 0]-[lindex $clock_layers end] -clock [lindex $clock_layers 0]-[lindex $clock_layers end]
  # Antenna repair on the trunk wires happens here, while the diodes still find room and their nets can be
  # routed again alone: given after the other nets were routed, the diodes of 18 trunk nets could be
  # reached only among the held signal wires (trial-B3).
  set marked {}
  for {set pass 1} {$pass <= 4} {incr pass} {
    detailed_route_retrying $retry_db -output_drc $trunk_drc {*}$args
    set marked [lmap name [drc_nets $trunk_drc] { expr {[[ord::get_db_block] findNet $name] in $unrouted ? $name : [continue]} }]
    set antennas [check_antennas]
    puts "trunk route: pass $pass, [drc_marker_count $trunk_drc] markers on [llength $marked] trunk nets, $antennas antenna violations, [expr {[clock seconds] - $start}] s"
    if {$antennas && $pass < 4} {
      set before [trunk_net_pins]
      set locked {}
      foreach inst [dict keys $wired_cells] {
        set status [$inst getPlacementStatus]
        if {$status in {FIXED FIRM LOCKED COVER}} continue
        lappend locked [list $inst $status]
        $inst setPlacementStatus LOCKED
      }
      repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 30 -allow_congestion
      global_connect
      foreach item $locked { lassign $item inst status; $inst setPlacementStatus $status }
      set changed [changed_trunk_nets $before]
      puts "trunk route: [llength $changed] trunk nets given diodes"
    }
    if {![llength $marked] && !$antennas} break
    foreach name $marked {
      set net [[ord::get_db_block] findNet $name]
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
  }
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock [lindex $clock_layers 0]-$max_routing_layer
  release_nets $::held_nets
  unset ::held_nets
  foreach name $marked { odb::dbBoolProperty_create [[ord::get_db_block] findNet $name] trunk_with_other_nets 1 }
  return $marked
}

# Route every net but the trunk nets, with every trunk net that has a wire held. A trunk net that the trunk
# route left marked is routed with the other nets, and stays with them in every later route: held with its
# shapes grown, such a net of run back-21b met a scan-enable net at met1 spacing that no iteration
# mended. The nets held are the same at each call, so a session may call this again after a repair.
proc route_with_trunks_held {retry_db signal_drc args} {
  lassign [routed_net_sets] trunk_nets other_nets
  # Such a net is routed afresh from its guides at the first route of a session. Left with its wires, which
  # the router read as those of any other net, three of them came out open without a marker (a trial of
  # ECO round 1 on run back-21's database).
  if {![info exists ::other_nets_routed]} {
    foreach net $trunk_nets {
      if {[odb::dbBoolProperty_find $net trunk_with_other_nets] ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    set ::other_nets_routed 1
  }
  set held_trunks [lmap net $trunk_nets {
    expr {[$net getWire] ne "NULL" && [odb::dbBoolProperty_find $net trunk_with_other_nets] eq "NULL" ? $net : [continue]}
  }]
  set start [clock seconds]
  set ::held_nets [hold_nets $held_trunks 1]
  puts "trunks held: [llength $held_trunks] trunk nets held, [expr {[llength $trunk_nets] - [llength $held_trunks]}] routed with the other nets"
  detailed_route_retrying $retry_db -output_drc $signal_drc {*}$args
  release_nets $::held_nets
  unset ::held_nets
  puts "trunks held: other nets routed in [expr {[clock seconds] - $start}] s"
}

# Names of the trunk nets without a wire, but for those that the trunk route left to the other nets
proc unrouted_trunk_nets {} {
  set block [ord::get_db_block]
  set names {}
  dict for {name clock} [trunk_net_clocks] {
    set net [$block findNet $name]
    if {[$net getWire] eq "NULL" && [odb::dbBoolProperty_find $net trunk_with_other_nets] eq "NULL"} { lappend names $name }
  }
  return $names
}

# Names of the nets that the markers in a router's marker file name
proc drc_nets {file_name} {
  if {![file exists $file_name]} { return {} }
  set names {}
  set file [open $file_name]
  foreach line [split [read $file] "\n"] {
    if {![regexp {^\s*srcs:} $line]} continue
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
      if {$name ni $names} { lappend names $name }
    }
  }
  close $file
  return $names
}

# Names of the signal nets with a pin within reach um of a marker's box in a router's marker file
proc nets_near_markers {file_name reach} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set boxes {}
  set file [open $file_name]
  foreach line [split [read $file] "\n"] {
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
      lappend boxes [list [expr {($x0 - $reach) * $dbu}] [expr {($y0 - $reach) * $dbu}] [expr {($x1 + $reach) * $dbu}] [expr {($y1 + $reach) * $dbu}]]
    }
  }
  close $file
  set names {}
  if {![llength $boxes]} { return $names }
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      lassign [$iterm getAvgXY] found x y
      if {!$found} continue
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
          if {[$net getName] ni $names} { lappend names [$net getName] }
          break
        }
      }
    }
  }
  return $names
}

# Names of the nets that share a marker with the given net in a router's marker file
proc marker_partners {file_name name} {
  set partners {}
  if {![file exists $file_name]} { return {} }
  set file [open $file_name]
  foreach line [split [read $file] "\n"] {
    if {![regexp {^\s*srcs:} $line]} continue
    set names [lmap {match net} [regexp -all -inline {net:(\S+)} $line] { set net }]
    if {$name ni $names} continue
    foreach other $names { if {$other ne $name && $other ni $partners} { lappend partners $other } }
  }
  close $file
  return $partners
}

proc drc_marker_count {file_name} {
  if {![file exists $file_name]} { return 0 }
  set markers 0
  set file [open $file_name]
  foreach line [split [read $file] "\n"] {
    if {[string match "violation type*" $line]} { incr markers }
  }
  close $file
  return $markers
}

# The pins of every trunk net, as a dict of net name to a sorted list of pin, cell, location and orientation
proc trunk_net_pins {} {
  set block [ord::get_db_block]
  set pins {}
  dict for {name clock} [trunk_net_clocks] {
    dict set pins $name [lsort [lmap iterm [[$block findNet $name] getITerms] {
      set inst [$iterm getInst]
      format "%s/%s %s %s %s" [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]
    }]]
  }
  return $pins
}

# The trunk nets whose pins differ from those recorded by trunk_net_pins, or stand elsewhere, lose their
# wires, so that the trunk route takes them again. Returns their names. A trunk net routed with the other
# nets keeps its wire, which the router mends in place like a signal net's: destroyed between two routes
# of one session, whose router keeps the wires it read at the first, three such nets were left open (a
# trial of ECO round 1 on run back-21's database).
proc changed_trunk_nets {before} {
  set block [ord::get_db_block]
  set changed {}
  dict for {name pins} [trunk_net_pins] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    lappend changed $name
    set net [$block findNet $name]
    if {[odb::dbBoolProperty_find $net trunk_with_other_nets] ne "NULL"} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  return $changed
}
