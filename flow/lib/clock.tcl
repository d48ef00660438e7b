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

# Clock pins of the sinks of a clock: register clock pins and SRAM clock pins, as STA pins.
proc clock_sinks {clock} {
  set pins {}
  foreach pin [sta::all_registers -clock_pins -clocks [list [sta::find_clock $clock]]] {
    lappend pins $pin
  }
  return $pins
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

# Groups of register and SRAM clock pins that one delay cell can move, with their mean latest arrival of a
# rising clock: the sinks of a leaf net behind the input of its driver, and each sink that hangs directly on a
# trunk net behind its own pin, since those sinks can lie far apart.
proc leaf_arrivals {port} {
  set block [ord::get_db_block]
  set found {}
  dict for {name kind} [clock_tree_nets $port] {
    set net [$block findNet $name]
    set driver ""
    set sinks {}
    set times {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst]; continue }
      if {![regexp {^(CLK|clk[01])$} [[$iterm getMTerm] getName]]} continue
      if {[regexp {dlclkp} [[[$iterm getInst] getMaster] getName]]} continue
      set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      set arrival [get_property [sta::find_pin $pin_name] arrival_max_rise]
      if {![string is double -strict $arrival]} continue
      lappend sinks $pin_name
      lappend times $arrival
    }
    if {$driver eq "" || ![llength $times]} continue
    if {$kind eq "leaf"} {
      set input [expr {[regexp {dlclkp} [[$driver getMaster] getName]] ? "CLK" : "A"}]
      dict set found $name [list [list "[$driver getName]/$input"] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $driver]
      continue
    }
    foreach pin $sinks time $times {
      dict set found $name:$pin [list [list $pin] $time $driver]
    }
  }
  return $found
}

# Delay cells in front of the leaf drivers whose registers are clocked early, until every leaf's mean arrival
# is within the tolerance of the latest one before the first round. Each round takes the largest cell whose
# delay, guessed high at first and then as measured, fits the remaining gap.
proc balance_leaves {port cells guesses tolerance rounds} {
  set delays {}
  foreach cell $cells guess $guesses { dict set delays $cell $guess }
  set inserted 0
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics -placement
    set leaves [leaf_arrivals $port]
    if {$round == 0} { set target [tcl::mathfunc::max {*}[lmap {name value} $leaves { lindex $value 1 }]] }
    if {$round > 0} {
      dict for {cell shifts} $shifted {
        set measured {}
        foreach {name before} $shifts {
          if {[dict exists $leaves $name]} { lappend measured [expr {[lindex [dict get $leaves $name] 1] - $before}] }
        }
        if {[llength $measured]} { dict set delays $cell [lindex [lsort -real $measured] [expr {[llength $measured] * 9 / 10}]] }
      }
    }
    set shifted {}
    set count 0
    dict for {name value} $leaves {
      lassign $value pins mean driver
      set gap [expr {$target - $mean}]
      if {$gap <= $tolerance} continue
      set chosen ""
      foreach cell $cells {
        if {[dict get $delays $cell] <= $gap - 0.05} { set chosen $cell; break }
      }
      if {$chosen eq ""} continue
      set first [[ord::get_db_block] findInst [file dirname [lindex $pins 0]]]
      lassign [$first getLocation] x y
      insert_buffer -buffer_cell $chosen -load_pins $pins -buffer_name clock_delay \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
      dict lappend shifted $chosen $name $mean
      incr count
    }
    incr inserted $count
    set latest [tcl::mathfunc::max {*}[lmap {name value} $leaves { lindex $value 1 }]]
    puts [format "balance %s round %d: target %.3f ns, latest leaf %.3f ns, %d delay cells, delays %s" $port $round $target $latest $count $delays]
    if {!$count} break
  }

  # A cell that came out slower than its estimate can push a leaf past the target, and so the insertion
  # delay up. Such a cell is removed.
  estimate_parasitics -placement
  set block [ord::get_db_block]
  set removed {}
  dict for {name value} [leaf_arrivals $port] {
    lassign $value pins mean driver
    if {$mean <= $target + 0.005} continue
    set pin [lindex $pins 0]
    set iterm [[$block findInst [file dirname $pin]] findITerm [file tail $pin]]
    if {[$iterm getNet] eq "NULL"} continue
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal] && [string match clock_delay* [[$other getInst] getName]]} { lappend removed [[$other getInst] getName] }
    }
  }
  set removed [lsort -unique $removed]
  if {[llength $removed]} {
    remove_buffers {*}$removed
    estimate_parasitics -placement
  }
  set latest [tcl::mathfunc::max {*}[lmap {name value} [leaf_arrivals $port] { lindex $value 1 }]]
  puts [format "balance %s: %d delay cells past the target removed, latest leaf %.3f ns" $port [llength $removed] $latest]
  return [expr {$inserted - [llength $removed]}]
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
