# Every net of a clock's tree, from its port through buffers, inverters and clock gates, with its kind:
# trunk when it drives a further buffer or gate, leaf when it only reaches registers and SRAM clock pins.
proc clock_tree_nets {port} {
  set block [ord::get_db_block]
  set found {}
  set queue [list [[$block findBTerm $port] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $found [$net getName]]} continue
    set kind leaf
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {__(clk)?(buf|inv|dlybuf|dlygate)|__s?dlclkp_} [[$inst getMaster] getName]]} continue
      set kind trunk
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
      }
    }
    dict set found [$net getName] $kind
  }
  return $found
}

# The wire segments of a routed net as {layer xmin ymin xmax ymax}, with their drawn widths. Vias are left out.
proc wire_segments {wire} {
  set segments {}
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} continue
      lappend segments [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $segments
}

# A clock cell centred at (x, y) um, its input on a net where one is given and its output on a new clock net,
# which is returned.
proc clock_cell {name master x y input_net} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $master]
  set cell [odb::dbInst_create $block $master $name]
  $cell setLocation [expr {round($x * $dbu - [$master getWidth] / 2)}] [expr {round($y * $dbu - [$master getHeight] / 2)}]
  $cell setPlacementStatus PLACED
  if {$input_net ne ""} { [clock_input $cell] connect $input_net }
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  foreach iterm [$cell getITerms] {
    if {[$iterm isOutputSignal]} { $iterm connect $net }
  }
  return $net
}

proc clock_input {cell} {
  set iterm [$cell findITerm CLK]
  if {$iterm eq "NULL"} { set iterm [$cell findITerm A] }
  return $iterm
}

# Items {x y payload} cut into count groups of near-equal size, each cut across the longer side of the
# items' box and shared in proportion to the groups on each side.
proc split_groups {items count} {
  if {$count <= 1 || [llength $items] <= 1} { return [list $items] }
  set xs [lmap item $items { lindex $item 0 }]
  set ys [lmap item $items { lindex $item 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $items]
  set first [expr {$count / 2}]
  set cut [expr {round([llength $items] * double($first) / $count)}]
  concat [split_groups [lrange $sorted 0 [expr {$cut - 1}]] $first] [split_groups [lrange $sorted $cut end] [expr {$count - $first}]]
}

# Groups of at most size items, each halved again while its box's half perimeter exceeds span um.
proc cluster_items {items size span} {
  set result {}
  set queue [split_groups $items [expr {int(ceil([llength $items] / double($size)))}]]
  while {[llength $queue]} {
    set queue [lassign $queue group]
    set xs [lmap item $group { lindex $item 0 }]
    set ys [lmap item $group { lindex $item 1 }]
    set extent [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$extent > $span && [llength $group] > 1} {
      lappend queue {*}[split_groups $group 2]
    } else {
      lappend result $group
    }
  }
  return $result
}

proc item_centroid {items} {
  set xs [lmap item $items { lindex $item 0 }]
  set ys [lmap item $items { lindex $item 1 }]
  list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

# The part of the core that a point lies in: the central band (C) between the macro rows, or the north (N)
# or south (S) side, which holds the strips behind the macros and the channels between them. Over a macro's
# width the band ends at that macro's port-0 edge, so the registers along the shorter macros' port-0 edges
# share the band's taps with the rest of their port. Elsewhere it ends at the edges nearest the middle.
proc clock_region {x y} {
  global clock_band clock_band_edges
  if {![info exists clock_band]} {
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
    set low 0
    set high [[$block getDieArea] yMax]
    set clock_band_edges {}
    foreach inst [sram_instances] {
      set box [$inst getBBox]
      if {[$box yMin] > $middle} {
        set high [expr {min($high, [$box yMin])}]
        lappend clock_band_edges [list [expr {[$box xMin] / $dbu}] [expr {[$box xMax] / $dbu}] N [expr {[$box yMin] / $dbu}]]
      } else {
        set low [expr {max($low, [$box yMax])}]
        lappend clock_band_edges [list [expr {[$box xMin] / $dbu}] [expr {[$box xMax] / $dbu}] S [expr {[$box yMax] / $dbu}]]
      }
    }
    set clock_band [list [expr {$low / $dbu}] [expr {$high / $dbu}]]
  }
  lassign $clock_band low high
  foreach edge $clock_band_edges {
    lassign $edge x0 x1 side edge_y
    if {$x < $x0 || $x > $x1} continue
    if {$side eq "N"} { set high $edge_y } else { set low $edge_y }
  }
  expr {$y > $high ? "N" : $y < $low ? "S" : "C"}
}

# A point (um) moved out of any macro, its halo and the keep-out, to the nearest edge; in region C only
# towards the band. Returns {x y}.
proc clock_site {x y region} {
  global keepout_size
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set margin 6.0
  set boxes {}
  foreach inst [sram_instances] {
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] / $dbu - $margin}] [expr {[$box yMin] / $dbu - $margin}] \
      [expr {[$box xMax] / $dbu + $margin}] [expr {[$box yMax] / $dbu + $margin}]]
  }
  set die [$block getDieArea]
  lappend boxes [list [expr {[$die xMax] / $dbu - $keepout_size - $margin}] [expr {[$die yMax] / $dbu - $keepout_size - $margin}] \
    [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
    set choices [list [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
    if {$region ne "C"} { lappend choices [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] }
    if {$region eq "C"} {
      set middle [expr {([$die yMin] + [$die yMax]) / 2 / $dbu}]
      set choices [lrange $choices [expr {$y0 > $middle ? 0 : 1}] [expr {$y0 > $middle ? 0 : 1}]]
    }
    lassign [lindex [lsort -real -index 0 $choices] 0] distance x y
  }
  set core [$block getCoreArea]
  set x [expr {min(max($x, [$core xMin] / $dbu + 5), [$core xMax] / $dbu - 5)}]
  set y [expr {min(max($y, [$core yMin] / $dbu + 3), [$core yMax] / $dbu - 3)}]
  list $x $y
}

# The point (um) in the central band at the mouth of the channel of the macro row on a side (N or S) that
# lies nearest to x. The channels are the gaps between the row's macros and those at its ends.
proc channel_mouth {side x} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
  set edges {}
  foreach inst [sram_instances] {
    set box [$inst getBBox]
    if {([$box yMin] > $middle) == ($side eq "N")} { lappend edges [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]] }
  }
  set edges [lsort -integer -index 0 $edges]
  set core [$block getCoreArea]
  set gaps {}
  set left [$core xMin]
  foreach edge $edges {
    if {[lindex $edge 0] - $left > 20 * $dbu} { lappend gaps [expr {($left + [lindex $edge 0]) / 2.0 / $dbu}] }
    set left [lindex $edge 1]
  }
  if {[$core xMax] - $left > 20 * $dbu} { lappend gaps [expr {($left + [$core xMax]) / 2.0 / $dbu}] }
  set best [lindex $gaps 0]
  foreach gap $gaps { if {abs($gap - $x) < abs($best - $x)} { set best $gap } }
  global clock_band
  clock_region 0 0
  lassign $clock_band low high
  list $best [expr {$side eq "N" ? $high - 8 : $low + 8}]
}

# Earliest of the rising and falling late arrivals at a pin: the clock's own edge whatever the inversions
# above it.
proc clock_arrival {pin} {
  expr {min([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}
}

proc clock_output {cell} {
  foreach iterm [$cell getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
}

proc family_sizes {master} {
  if {![regexp {^(.*)_([0-9]+)$} $master -> family size]} { return [list $master] }
  set sizes {}
  foreach step {1 2 3 4 6 8 12 16} {
    if {[[ord::get_db] findMaster ${family}_$step] ne "NULL"} { lappend sizes ${family}_$step }
  }
  return $sizes
}

# A clock cell given another master, with the placement parasitics of its nets estimated again, since the
# swap drops them and STA would then see bare pins.
proc swap_clock_cell {cell master} {
  $cell swapMaster [[ord::get_db] findMaster $master]
  estimate_parasitic_net_of $cell
}

proc estimate_parasitic_net_of {cell} {
  foreach iterm [$cell getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { est::estimate_parasitic_net [sta::find_net [$net getName]] }
  }
}

# Give the trunk rule to every trunk net that lacks it: a net that became a trunk, or one on which the global
# router dropped the rule where it met congestion (GRT-0273). The detailed router draws the wide wires from
# single-width guides, as after the global-route stage. Returns how many nets took the rule.
proc restore_trunk_rule {rule} {
  set block [ord::get_db_block]
  set restored 0
  foreach clock {clk_core clk_reg clk_sample} {
    dict for {name kind} [clock_tree_nets $clock] {
      set net [$block findNet $name]
      if {$kind eq "trunk" && [$net getNonDefaultRule] eq "NULL"} {
        $net setNonDefaultRule $rule
        incr restored
      }
    }
  }
  return $restored
}

# Which side of the macro rows a point lies on: N behind the north row, S behind the south row, gap:NAME in
# the channel east of macro NAME within its row, C in the central band. The rows are the macros above and
# below the die's middle. Coordinates in database units.
proc macro_side {x y} {
  global macro_rows
  if {![info exists macro_rows]} {
    set block [ord::get_db_block]
    set middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
    set macro_rows {}
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      set box [$inst getBBox]
      set row [expr {[$box yMin] > $middle ? "N" : "S"}]
      dict lappend macro_rows $row [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach row {N S} {
    if {![dict exists $macro_rows $row]} continue
    set low [tcl::mathfunc::min {*}[lmap m [dict get $macro_rows $row] { lindex $m 2 }]]
    set high [tcl::mathfunc::max {*}[lmap m [dict get $macro_rows $row] { lindex $m 4 }]]
    set under ""
    foreach macro [dict get $macro_rows $row] {
      lassign $macro name x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1} { set under $macro }
    }
    if {$under ne ""} {
      lassign $under name x0 y0 x1 y1
      if {$row eq "N" && $y >= $y1} { return N }
      if {$row eq "S" && $y <= $y0} { return S }
    } elseif {$y > $low && $y < $high} {
      # In a channel of this row: named by the nearest macro to its west.
      set west ""
      set best ""
      foreach macro [dict get $macro_rows $row] {
        lassign $macro name x0 y0 x1 y1
        if {$x1 <= $x && ($best eq "" || $x1 > $best)} { set best $x1; set west $name }
      }
      return gap:$west
    } elseif {$row eq "N" && $y >= $high} {
      return N
    } elseif {$row eq "S" && $y <= $low} {
      return S
    }
  }
  return C
}

# Register sinks of a leaf net that lie on another side of the macro rows than its driver, by side. A leaf
# buffer that the tree builder puts in the central band and whose registers stand behind a macro reaches
# them with up to 700 um of wire round the macro (over 150 ps of clock-pin slew at the typical corner).
proc leaf_sides {net} {
  set driver ""
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
  if {$driver eq ""} { return {} }
  set box [$driver getBBox]
  set home [macro_side [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  set sides {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [[[$iterm getInst] getMaster] isBlock]} continue
    set box [[$iterm getInst] getBBox]
    set side [macro_side [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    dict lappend sides $side $iterm
  }
  return [list $driver $home $sides]
}

# BAND TWINS
# Each leaf net whose register sinks reach more than max_slew (ns, the worst corner loaded) and stand on
# another side of the macro rows than its driver gets, for each such side, a twin of its driver amid those
# sinks, driven from the same net as the driver, so that the sinks keep the same number of stages and the
# long wire becomes part of the trunk above them, at double width on met3 and met4. Sides whose sinks lie
# within 100 um of each other take one twin. A driver left with no sink is removed with its net. Returns
# {twins sinks removed nets}, where nets names the remaining nets whose loads changed.
proc band_twins {max_slew} {
  set block [ord::get_db_block]
  set twins 0
  set moved 0
  set removed 0
  set touched {}
  foreach clock {clk_core clk_reg clk_sample} {
    dict for {name kind} [clock_tree_nets $clock] {
      if {$kind ne "leaf"} continue
      set net [$block findNet $name]
      lassign [leaf_sides $net] driver home sides
      if {$driver eq "" || ![regexp {__clkbuf_[0-9]+$} [[$driver getMaster] getName]]} continue
      set worst 0.0
      dict for {side iterms} $sides {
        foreach iterm $iterms {
          set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
          if {$pin ne "NULL"} { set worst [expr {max($worst, [get_property $pin slew_max])}] }
        }
      }
      if {$worst <= $max_slew} continue
      # Groups of the other sides, merged while their centroids lie within 100 um.
      set groups {}
      dict for {side iterms} $sides {
        if {$side ne $home} { lappend groups $iterms }
      }
      if {![llength $groups]} continue
      set merged 1
      while {$merged} {
        set merged 0
        set centers [lmap group $groups { iterm_centroid $group }]
        for {set i 0} {$i < [llength $groups] && !$merged} {incr i} {
          for {set j [expr {$i + 1}]} {$j < [llength $groups] && !$merged} {incr j} {
            lassign [lindex $centers $i] xi yi
            lassign [lindex $centers $j] xj yj
            if {abs($xi - $xj) + abs($yi - $yj) <= 100000} {
              set group [concat [lindex $groups $i] [lindex $groups $j]]
              set groups [lreplace [lreplace $groups $j $j] $i $i $group]
              set merged 1
            }
          }
        }
      }
      # The delay cells that balance a leaf (clock_delay, clkdlybuf4s15_1 and the like) stand between the
      # trunk and some leaf buffers. Driven from such a cell, a twin's wire took 3.6 ns of transition on a
      # trial, so the twin copies them too and hangs from the trunk net above them.
      set chain {}
      set input [[$driver findITerm A] getNet]
      while {1} {
        set above ""
        foreach iterm [$input getITerms] { if {[$iterm isOutputSignal]} { set above [$iterm getInst] } }
        if {$above eq "" || ![regexp {__(clkdlybuf4s[0-9]+|clkbuf|buf|dlygate4sd[0-9]|dlymetal6s[0-9]s)_([0-9]+)$} \
            [[$above getMaster] getName] -> kind size] || $size >= 8} break
        set chain [linsert $chain 0 $above]
        set input [[$above findITerm A] getNet]
      }
      foreach group $groups {
        lassign [iterm_centroid $group] x y
        set twin_name band_twin_$twins
        set feed $input
        set copies {}
        foreach cell [concat $chain [list $driver]] {
          # A delay cell is copied at size 4 of its family, or 2 where there is no 4: its short net to the
          # twin is a trunk net at double width, and in a full band the router took one such net round 174 um,
          # where a clkbuf_1 copy put 1.03 ns of delay and clk_core's port skew at 0.841 ns (a trial on
          # back-7's routed database). With clkbuf_2 (run back-9) the core skew of the own clock report
          # read 0.841 ns, and with clkbuf_4 0.746 ns on a trial, against 0.6 ns.
          set master [$cell getMaster]
          if {$cell ne $driver && [regexp {^(.*)_[12]$} [$master getName] -> family]} {
            foreach size {4 2} {
              set larger [[ord::get_db] findMaster ${family}_$size]
              if {$larger ne "NULL"} { set master $larger; break }
            }
          }
          set twin [odb::dbInst_create $block $master ${twin_name}_[llength $copies]]
          set output [odb::dbNet_create $block ${twin_name}_[llength $copies]_net]
          $output setSigType CLOCK
          [$twin findITerm A] connect $feed
          [$twin findITerm X] connect $output
          $twin setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
          $twin setPlacementStatus PLACED
          lappend copies [$master getName]
          set feed $output
        }
        foreach iterm $group {
          $iterm disconnect
          $iterm connect $output
        }
        puts [format "band twin %s of %s (%s): %d sinks at (%.1f, %.1f) um, worst slew %.3f ns" $twin_name [$driver getName] \
          [join $copies " > "] [llength $group] [expr {$x / 1000.0}] [expr {$y / 1000.0}] $worst]
        incr twins
        incr moved [llength $group]
      }
      set loads 0
      foreach iterm [$net getITerms] { if {![$iterm isOutputSignal]} { incr loads } }
      if {$loads == 0} {
        # The leaf buffer goes, and each delay cell above it that then drives nothing.
        set cells [concat [list $driver] [lreverse $chain]]
        foreach cell $cells {
          set out [[$cell findITerm X] getNet]
          set loads 0
          foreach iterm [$out getITerms] { if {![$iterm isOutputSignal]} { incr loads } }
          if {$loads} break
          set in [[$cell findITerm A] getNet]
          if {[$out getWire] ne "NULL"} { odb::dbWire_destroy [$out getWire] }
          dict unset touched [$out getName]
          odb::dbInst_destroy $cell
          odb::dbNet_destroy $out
          incr removed
          dict set touched [$in getName] 1
        }
      } else {
        dict set touched [$net getName] 1
      }
    }
  }
  return [list $twins $moved $removed [dict keys $touched]]
}

# Stops the flow if any trunk net has lost the trunk rule.
proc check_trunk_rule {} {
  set block [ord::get_db_block]
  set missing {}
  foreach clock {clk_core clk_reg clk_sample} {
    dict for {name kind} [clock_tree_nets $clock] {
      if {$kind eq "trunk" && [[$block findNet $name] getNonDefaultRule] eq "NULL"} { lappend missing $name }
    }
  }
  fail_if {[llength $missing]} "[llength $missing] trunk nets without the trunk rule: [lrange $missing 0 5]"
}

proc iterm_centroid {iterms} {
  set sx 0
  set sy 0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2}]
    set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$sx / [llength $iterms]}] [expr {$sy / [llength $iterms]}]]
}

# The clock sinks (register and SRAM clock pins, as STA pins) below a clock cell, through every clock cell
# between.
proc subtree_sinks {cell} {
  set sinks {}
  set queue [list $cell]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [[[clock_output $current] getNet] getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {__(clk)?(buf|inv|dlybuf)|__s?dlclkp_} [[$inst getMaster] getName]]} {
        lappend queue $inst
      } else {
        lappend sinks [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  return $sinks
}

# The middle of the earliest and latest late arrivals at pins, and the worst transition at a cell's loads.
proc sink_middle {pins} {
  set times [lmap pin $pins { clock_arrival $pin }]
  expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}
}
proc load_slew {cell} {
  set slew 0.0
  foreach iterm [[[clock_output $cell] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set slew [expr {max($slew, [get_property [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max])}]
  }
  return $slew
}

# Cells of one tree level balanced on the sinks below them: the middle of each cell's earliest and latest
# sink is brought to the latest such middle in the level. Cells later than the level's median by more than
# the tolerance (ns) first take the largest size that helps. Early cells then take the size that brings them
# nearest the target without passing it by more than the tolerance, with the transition at their loads
# under max_slew (ns); a cell still early by more than min_delay (ns) gets the delay cell at its input that
# brings it nearest. Returns {resized target delays}.
proc balance_subtrees {cells tolerance max_slew delay_masters min_delay {slow_masters {}}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  # a cell whose loads see more than max_slew takes the smallest larger size that brings them under it
  set resized 0
  foreach cell $cells {
    set master [[$cell getMaster] getName]
    set sizes [family_sizes $master]
    foreach larger [lrange $sizes [expr {[lsearch $sizes $master] + 1}] end] {
      if {[load_slew $cell] <= $max_slew} break
      swap_clock_cell $cell $larger
      incr resized
    }
  }
  set sinks [dict create]
  set middles [dict create]
  foreach cell $cells {
    dict set sinks $cell [subtree_sinks $cell]
    dict set middles $cell [sink_middle [dict get $sinks $cell]]
  }
  set sorted [lsort -real [dict values $middles]]
  set median [lindex $sorted [expr {[llength $sorted] / 2}]]
  foreach cell $cells {
    set middle [dict get $middles $cell]
    if {$middle <= $median + $tolerance} continue
    set master [[$cell getMaster] getName]
    set sizes [family_sizes $master]
    foreach larger [lrange $sizes [expr {[lsearch $sizes $master] + 1}] end] {
      swap_clock_cell $cell $larger
      set trial [sink_middle [dict get $sinks $cell]]
      if {$trial >= $middle - 0.005} {
        swap_clock_cell $cell $master
        break
      }
      set master $larger
      set middle $trial
      incr resized
    }
    dict set middles $cell $middle
  }
  set target [tcl::mathfunc::max {*}[dict values $middles]]
  set delays {}
  foreach cell $cells {
    set middle [dict get $middles $cell]
    if {$target - $middle <= $tolerance} continue
    set master [[$cell getMaster] getName]
    set best $master
    set best_gap [expr {$target - $middle}]
    foreach smaller [lreverse [lrange [family_sizes $master] 0 [expr {[lsearch [family_sizes $master] $master] - 1}]]] {
      swap_clock_cell $cell $smaller
      set trial [sink_middle [dict get $sinks $cell]]
      if {[load_slew $cell] > $max_slew || $trial > $target + $tolerance} break
      if {abs($target - $trial) < abs($best_gap)} { set best $smaller; set best_gap [expr {$target - $trial}] }
    }
    # a buffer still early may take a slower master of the same function
    if {$best_gap > $tolerance && [regexp {__clkbuf_} $master]} {
      foreach slower $slow_masters {
        swap_clock_cell $cell $slower
        set trial [sink_middle [dict get $sinks $cell]]
        if {[load_slew $cell] > $max_slew || $trial > $target + $tolerance} continue
        if {abs($target - $trial) < abs($best_gap)} { set best $slower; set best_gap [expr {$target - $trial}] }
      }
    }
    swap_clock_cell $cell $best
    if {$best ne $master} { incr resized }
    if {$best_gap <= $min_delay || ![llength $delay_masters]} continue

    # a delay cell at the input, beside the cell
    set input [clock_input $cell]
    set box [$cell getBBox]
    set name "[$cell getName]_delay"
    for {set step 2} {[$block findInst $name] ne "NULL"} {incr step} { set name "[$cell getName]_delay$step" }
    set net [clock_cell $name [lindex $delay_masters 0] [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {[$box yMin] / double($dbu) - 1.36}] [$input getNet]]
    $input disconnect
    $input connect $net
    set delay [$block findInst $name]
    estimate_parasitic_net_of $delay
    set choice ""
    set choice_gap $best_gap
    foreach delay_master $delay_masters {
      swap_clock_cell $delay $delay_master
      set trial [sink_middle [dict get $sinks $cell]]
      if {$trial > $target + $tolerance || [load_slew $delay] > $max_slew} continue
      if {abs($target - $trial) < abs($choice_gap)} { set choice $delay_master; set choice_gap [expr {$target - $trial}] }
    }
    if {$choice eq ""} {
      set old [[clock_output $delay] getNet]
      $input disconnect
      $input connect [[clock_input $delay] getNet]
      odb::dbInst_destroy $delay
      odb::dbNet_destroy $old
      estimate_parasitic_net_of $cell
    } else {
      swap_clock_cell $delay $choice
      lappend delays $delay
    }
  }
  list $resized $target $delays
}
