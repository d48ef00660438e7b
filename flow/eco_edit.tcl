# CELLS BEFORE THE ROUND
set masters {}
set status {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set status [$inst getName] [$inst getPlacementStatus]
}

# The global router works incrementally from here, so that it routes every net that the round makes or
# changes. A net made before this point got no guide and no wire (8 clock nets of a trial). The trunk rule
# is off while it routes, as in the antenna rounds: with it, round 0 of run back-13 stopped on a trunk net
# (GRT-0183, heap underflow). It is given back to every trunk net after the global route.
foreach net [$block getNets] { if {[$net getNonDefaultRule] ne "NULL"} { $net setNonDefaultRule NULL } }
# The trunk wires are detached from their nets while the global router works incrementally: it removed
# the wires of 11 trunk nets whose leaves the round resized (run back-21), and a trunk net can only be
# routed again alone, in a session of its own. Each resized leaf stays in place, and its clock input lies
# under the same via stack.
set trunk_wires {}
dict for {name clock} [trunk_net_clocks] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  lappend trunk_wires $net [$wire getId]
  $wire detach
}
global_route -start_incremental

# CLOCK SINKS BEHIND THE MACROS
# Run back-7 left 189 register clock pins over 150 ps at the typical corner (worst 359 ps), all on 22 leaf
# nets whose buffer stands on the other side of a macro from the registers, with up to 700 um of wire round
# it. Those pins read 0.24 to 0.59 ns at the slow corner; 0.20 ns is the trigger. A buffer added after the
# leaf (trial C) took them to 85 pins but put one stage more on those registers, and the port skew of
# clk_core rose to 0.624 ns against 0.5 ns; a twin beside the leaf keeps the stage count.
if {$eco_round == 0} {
  lassign [band_twins 0.20] twins sinks removed touched
  puts $report "band twins: $twins, $sinks register clock pins moved to them, $removed leaf buffers left without sinks and removed"
  foreach name $touched {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
}

# SCAN-ENABLE ENDPOINTS
# The enable's budget in the functional mode is one core period from the port, and its tree passes up to
# ten buffers, most of them put in by repair (the trial route of design 4: -0.126 ns at
# u_dec.u_writeback.g_hold[0].g_position[4].stored[2]_reg/SCE on extracted wires). Each enable endpoint with
# less than the margin is moved to a new buffer beside it, fed from the input of its scan-enable leaf, so
# that it skips the leaf and the repair buffers after it, in rounds 1 and 2, each on the wires of the round
# before.
# Repair on the routed database stopped the tool (a segmentation fault, with and without buffering moves),
# so the move is made here.
# The new buffers load the leaf's input net, and the endpoints left on its other leaves arrive later: five
# buf_16 that round 2 of run back-21 hung on one such net took it from 0.213 to 0.294 pF, 0.067 pF of it
# their inputs, and 21 endpoints from +0.061 to -0.095 ns, with no round after it to move them. So the
# buffer is a buf_4, with a fifth of the input load, and the margin is 0.08 ns. A buf_4 with 22 enable
# inputs took 0.124 pF, 0.54 ns of transition and 0.86 ns (trial-E2), so it drives at most 12 inputs
# within 100 um. An endpoint on a buffer of an earlier round moves again, to a new buffer fed from that
# buffer's input. Round 3 moves none: its moves, which no round judges after it, hung a buffer on a buf_2
# of repair and took the worst endpoint from +0.023 to -0.050 ns (trial-E3).
proc scan_enable_leaf_input {pin} {
  set net [$pin getNet]
  for {set step 0} {$step < 8} {incr step} {
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq ""} { return "" }
    set input [$driver findITerm A]
    if {$input eq "NULL"} { return "" }
    if {[string match scan_enable_leaf_* [$driver getName]] || [string match scan_enable_eco* [$driver getName]]} {
      return [strong_enable_source [$input getNet]]
    }
    set net [$input getNet]
  }
  return ""
}

# The source net of a new enable buffer is driven by a buffer of size 8 or more: past a smaller buffer of
# repair, the source goes up to that buffer's input. Round 2 of run back-22 hung new buffers after
# rebuffer13309, a buf_2 that took 0.59 ns, and left 9 endpoints at up to -0.035 ns at sign-off.
proc strong_enable_source {net} {
  for {set step 0} {$step < 4} {incr step} {
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq "" || ![regexp {__(clk)?buf_[124]$} [[$driver getMaster] getName]]} break
    set input [$driver findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} break
    set net [$input getNet]
  }
  return $net
}
if {$eco_round == 1 || $eco_round == 2} {
  set enable_margin 0.08
  sta::redirect_string_begin
  report_checks -path_delay max -scenes slow -from [get_ports scan_en] -group_path_count 2000 -endpoint_path_count 1 -format end -digits 3
  set enable_lines [split [sta::redirect_string_end] "\n"]
  set enable_groups {}
  set enable_endpoints 0
  foreach line $enable_lines {
    if {![regexp {^(\S+)/(SCE) \S+\s+-?[0-9.]+\s+-?[0-9.]+\s+(-?[0-9.]+)} $line -> inst_name pin_name slack]} continue
    if {$slack >= $enable_margin} continue
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]] }
    fail_if {$inst eq "NULL"} "enable report names $inst_name, which the database does not hold"
    set iterm [$inst findITerm $pin_name]
    set source [scan_enable_leaf_input $iterm]
    if {$source eq ""} continue
    lassign [$iterm getAvgXY] found x y
    dict lappend enable_groups [$source getName] [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $iterm]
    incr enable_endpoints
  }
  set enable_buffers 0
  dict for {source items} $enable_groups {
    foreach cluster [cluster_items $items 12 100] {
      lassign [item_centroid $cluster] x y
      set name scan_enable_eco${eco_round}_$enable_buffers
      set master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
      set buffer [odb::dbInst_create $block $master $name]
      $buffer setLocation [expr {round($x * $dbu - [$master getWidth] / 2)}] [expr {round($y * $dbu - [$master getHeight] / 2)}]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect [$block findNet $source]
      set net [odb::dbNet_create $block ${name}_net]
      [$buffer findITerm X] connect $net
      foreach item $cluster {
        set iterm [lindex $item 2]
        set old [$iterm getNet]
        $iterm disconnect
        $iterm connect $net
        if {[$old getWire] ne "NULL"} { odb::dbWire_destroy [$old getWire] }
      }
      incr enable_buffers
    }
  }
  puts $report "$enable_endpoints scan-enable endpoints under $enable_margin ns of setup moved to $enable_buffers new buffers"
}

# CLOCK LEAVES
# The balance sizes early leaves down against placement estimates, and a gate copy taken down to sdlclkp_1
# reached 151.67 ps at two register clock pins at the typical corner on its routed wires (run back-18,
# u_dec.g_gate_fifo[0].u_gate.u_cell_copy1027). In round 1 each leaf whose clock pins see more than
# 0.215 ns at the slow corner on the extracted wires takes the next size of its family.
if {$eco_round == 1} {
  set leaves_sized {}
  set leaves_largest {}
  dict for {name kind} [clock_tree_nets clk_core] {
    if {$kind ne "leaf"} continue
    set net [$block findNet $name]
    set driver ""
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst]; continue }
      set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {$pin ne "NULL"} { set worst [expr {max($worst, [get_property $pin slew_max])}] }
    }
    if {$driver eq "" || $worst <= 0.215} continue
    set master [[$driver getMaster] getName]
    set sizes [family_sizes $master]
    set next [lindex $sizes [expr {[lsearch $sizes $master] + 1}]]
    if {$next eq ""} {
      lappend leaves_largest "[$driver getName] $master ([format %.3f $worst] ns)"
      continue
    }
    $driver swapMaster [[ord::get_db] findMaster $next]
    lappend leaves_sized "[$driver getName] $master > $next ([format %.3f $worst] ns)"
  }
  puts $report "clock leaves sized up for transition: [llength $leaves_sized]"
  foreach line $leaves_sized { puts $report "  $line" }
  puts $report "clock leaves over the trigger at their largest size: [llength $leaves_largest]"
  foreach line $leaves_largest { puts $report "  $line" }
}

# REPAIR
# The clock nets stay as the tree stage built them. The SRAM pin nets are left alone as well: the rows
# beside the pins are full, and a buffer put on such a net was legalized up to 300 um away, where it
# drove the whole read-data wire (-4.957 ns of setup, run back-3).
set held {}
foreach clock {clk_core clk_reg clk_sample} {
  dict for {name kind} [clock_tree_nets $clock] { lappend held [$block findNet $name] }
}
lappend held {*}[sram_pin_nets]
set held [lsort -unique $held]
set held_nets [sta_nets $held]
set_dont_touch $held_nets
# The margin covers the changes that the rounds after this one make to the wires and the clock.
set eco_hold_margin 0.05
if {$eco_round == 1} {
  unset_case_analysis [get_ports test_mode]
  repair_design
  set_case_analysis 0 [get_ports test_mode]
}

# DRIVERS OF TRANSITION MISSES
# repair_design judges a net that it changes by the wire load model, which has no wire (EST-0027): it
# sized the buf_6 of a 1.3 mm net with four antenna diodes one step up and counted it repaired at 0.93 ns
# (0.96 ns at sign-off, run back-6), and a buffer that it put into another long net left the wire behind it
# over the limit. Each net whose extracted wires still take a pin over 0.675 ns (the limit less 10%, for the
# nets that a later round routes again) gets its driver sized up until its pins are under that or the
# largest size is reached: a buf_16 there gave 0.59 ns. The second round, on the wires of the first, sizes
# drivers and repairs hold alone; the third sizes alone, on the wires of the second round's hold buffers.
set slew_target 0.675
set_max_transition $slew_target [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators
set lines [split [sta::redirect_string_end] "\n"]
if {$eco_round == 0} { set lines {} }
# Back to the functional constraint's limit.
set_max_transition 0.75 [current_design]
# The drivers of the SRAM pin nets are sized too (an SRAM data input took 0.77 ns on a trial); the clock nets
# stay as they are.
set held_names {}
foreach clock {clk_core clk_reg clk_sample} {
  dict for {name kind} [clock_tree_nets $clock] { dict set held_names $name 1 }
}
set held_db_names {}
foreach net $held { dict set held_db_names [$net getName] 1 }
set sized {}
set buffered {}
foreach line $lines {
  if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} continue
  # The report prints bus bits without the escapes of the netlist's names.
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL"} { set pin [sta::find_pin [string map {[ \\[ ] \\]} $pin_name]] }
  fail_if {$pin eq "NULL"} "transition report names $pin_name, which the timer does not find"
  if {[$pin net] eq "NULL"} continue
  set net [$pin net]
  if {[dict exists $held_names [[sta::sta_to_db_net $net] getName]]} continue
  foreach driver [get_pins -of_objects $net -filter "direction == output"] {
    set inst [sta::sta_to_db_inst [$driver instance]]
    if {[dict exists $sized [$inst getName]] || [[$inst getMaster] isBlock]} continue
    if {![regexp {^(sky130_fd_sc_hd__[a-z0-9]+)_([0-9]+)$} [[$inst getMaster] getName] -> family size]} continue
    set from [[$inst getMaster] getName]
    foreach larger {1 2 4 6 8 12 16} {
      if {$larger <= $size || [[ord::get_db] findMaster ${family}_$larger] eq "NULL" || [lsearch $synth_dont_use ${family}_$larger] >= 0} continue
      replace_cell [$driver instance] ${family}_$larger
      dict set sized [$inst getName] "$from ${family}_$larger"
      set worst 0.0
      foreach load [get_pins -of_objects $net -filter "direction == input"] {
        set worst [expr {max($worst, [get_property $load slew_max])}]
      }
      if {$worst <= $slew_target} break
    }
    # A driver that has no larger size or is still over at its largest gets a buf_16 beside it, which
    # drives the net; the driver then sees a short wire and one input. In run back-7 the hold buffer
    # hold14945, a dlygate4sd3_1 that the first round's hold repair put in, drove 0.75 ns on the second
    # round's extraction, and the second round, with no size to give it, passed it by. A buf_16 took a
    # 1.3 mm net with four antenna diodes to 0.59 ns (run back-6). The SRAM pin nets are held, and a
    # buffer of this step is not judged again in its own round.
    if {![dict exists $buffered [$inst getName]] && ![string match eco*_buf_* [$inst getName]]
        && ![dict exists $held_db_names [[sta::sta_to_db_net $net] getName]]} {
      set worst 0.0
      foreach load [get_pins -of_objects $net -filter "direction == input"] {
        set worst [expr {max($worst, [get_property $load slew_max])}]
      }
      if {$worst > $slew_target} {
        set location [$inst getLocation]
        set name eco${eco_round}_buf_[dict size $buffered]
        insert_buffer -buffer_cell sky130_fd_sc_hd__buf_16 -net [get_full_name $net] \
          -location [list [expr {[lindex $location 0] / 1000.0}] [expr {[lindex $location 1] / 1000.0}]] \
          -buffer_name $name -net_name ${name}_net
        dict set buffered [$inst getName] "$name after [[$inst getMaster] getName], [format %.3f $worst] ns"
      }
    }
  }
}
# REPEATERS IN LONG NETS
# A net whose transition comes from its wire is not mended at its driver. Run back-10 failed sign-off on
# the 11 loads of net7692 at 0.7764 ns against 0.75 ns: a buf_16 of placement drove 1,553 um of wire to
# read1_issued_reg of pb0 and pb1 and their antenna diodes, which no round had mended. A wire's own
# transition grows with the square of its length, so a net this long passes or fails on small changes to
# its route, and a larger driver does not mend it. So in the first two rounds each net
# that has a load over 0.55 ns and one more than 600 um from its driver gets a buf_16 halfway between the
# driver and its far loads (those beyond half the longest reach), which then drives them; the next round
# judges both halves on their extracted wires and sizes their drivers. (On trial D's final database the
# flow's extraction and the sign-off command's gave the same transition, to 0.1 ps, on all 629 pins over
# 0.6 ns: the two differ in when they read the wires, not in how.)
set repeated {}
if {$eco_round == 1 || $eco_round == 2} {
  set long_trigger 0.55
  set long_reach 600.0
  set_max_transition $long_trigger [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set long_lines [split [sta::redirect_string_end] "\n"]
  set_max_transition 0.75 [current_design]
  set macro_boxes [lmap inst [sram_instances] { set box [$inst getBBox]; list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
  set core [$block getCoreArea]
  set long_nets {}
  foreach line $long_lines {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} continue
    set pin [sta::find_pin $pin_name]
    if {$pin eq "NULL"} { set pin [sta::find_pin [string map {[ \\[ ] \\]} $pin_name]] }
    fail_if {$pin eq "NULL"} "transition report names $pin_name, which the timer does not find"
    if {[$pin net] eq "NULL"} continue
    set db_net [sta::sta_to_db_net [$pin net]]
    if {[dict exists $held_db_names [$db_net getName]] || [dict exists $held_names [$db_net getName]]} continue
    dict set long_nets [$db_net getName] $db_net
  }
  dict for {name db_net} $long_nets {
    if {[llength [$db_net getBTerms]]} continue
    set driver ""
    set loads {}
    foreach iterm [$db_net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm } elseif {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {$driver eq "" || [[[$driver getInst] getMaster] isBlock] || ![llength $loads]} continue
    set box [[$driver getInst] getBBox]
    set dx [expr {([$box xMin] + [$box xMax]) / 2}]
    set dy [expr {([$box yMin] + [$box yMax]) / 2}]
    set reach {}
    set longest 0
    foreach iterm $loads {
      set box [[$iterm getInst] getBBox]
      set d [expr {abs(([$box xMin] + [$box xMax]) / 2 - $dx) + abs(([$box yMin] + [$box yMax]) / 2 - $dy)}]
      lappend reach $d
      set longest [expr {max($longest, $d)}]
    }
    if {$longest < $long_reach * 1000} continue
    set far {}
    foreach iterm $loads d $reach {
      if {$d > $longest / 2} { lappend far $iterm }
    }
    lassign [iterm_centroid $far] fx fy
    # Halfway along the straight line, or along either L-shaped path where the straight one ends in a
    # macro; legalization then takes the buffer to the nearest free site.
    set spot ""
    set half [expr {(abs($fx - $dx) + abs($fy - $dy)) / 2}]
    set candidates [list [list [expr {($dx + $fx) / 2}] [expr {($dy + $fy) / 2}]]]
    # x first, then y
    if {abs($fx - $dx) >= $half} {
      lappend candidates [list [expr {$dx + ($fx > $dx ? $half : -$half)}] $dy]
    } else {
      lappend candidates [list $fx [expr {$dy + ($fy > $dy ? 1 : -1) * ($half - abs($fx - $dx))}]]
    }
    # y first, then x
    if {abs($fy - $dy) >= $half} {
      lappend candidates [list $dx [expr {$dy + ($fy > $dy ? $half : -$half)}]]
    } else {
      lappend candidates [list [expr {$dx + ($fx > $dx ? 1 : -1) * ($half - abs($fy - $dy))}] $fy]
    }
    foreach candidate $candidates {
      lassign $candidate x y
      set free [expr {$x > [$core xMin] && $x < [$core xMax] && $y > [$core yMin] && $y < [$core yMax]}]
      foreach m $macro_boxes {
        lassign $m x0 y0 x1 y1
        if {$x > $x0 - 10000 && $x < $x1 + 10000 && $y > $y0 - 10000 && $y < $y1 + 10000} { set free 0 }
      }
      if {$free} { set spot $candidate; break }
    }
    if {$spot eq ""} { set spot [lindex $candidates 0] }
    lassign $spot x y
    set far_pins [lmap iterm $far { sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }]
    fail_if {"NULL" in $far_pins} "a load of [$db_net getName] is not found in the timer"
    set sta_net [[sta::find_pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] net]
    set worst 0.0
    foreach load [get_pins -of_objects $sta_net -filter "direction == input"] {
      set worst [expr {max($worst, [get_property $load slew_max])}]
    }
    set name eco${eco_round}_rep_[dict size $repeated]
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_16 -net [get_full_name $sta_net] -load_pins $far_pins \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name $name -net_name ${name}_net
    dict set repeated $name [format "%s: %d of %d loads, %.0f um reach, %.3f ns, at (%.1f, %.1f) um" [$db_net getName] \
      [llength $far] [llength $loads] [expr {$longest / 1000.0}] $worst [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  }
}

puts $report "drivers sized up for transition: [dict size $sized]"
dict for {name change} $sized { puts $report "  $name: $change" }
puts $report "buffers put after drivers with no size left: [dict size $buffered]"
dict for {name change} $buffered { puts $report "  $name: $change" }
puts $report "repeaters put into long nets: [dict size $repeated]"
dict for {name change} $repeated { puts $report "  $name after $change" }

# The third round repairs no hold, so that every net it makes or changes is one that it has judged; sizing
# a driver up takes at most a few picoseconds of hold, against the margin below.
if {$eco_round == 1 || $eco_round == 2} {
  repair_timing -hold -hold_margin $eco_hold_margin
}
unset_dont_touch $held_nets

# LEGALIZATION
# New and resized cells go to the nearest free sites, and their neighbours may move up to 20 um aside to
# make room. With every other cell locked (run back-3), a buffer on an SRAM read-data net landed 300 um
# from its place. Clock cells, the SRAM pin cells and fixed cells stay where they are.
set clock_cells {}
foreach net $held {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { dict set clock_cells [[$iterm getInst] getName] 1 }
  }
}
# With the band twins, every other cell on an SRAM pin net stays too, antenna diodes included: a band twin
# of run back-9 pushed the diode of u_dec.u_pb1.dout1[29] 22 um aside, and the net, routed again, took
# 330 um of wire and 64.25 fF against the macro's 27.56 fF. Without them the rounds stay as in back-8.
set sram_net_cells {}
if {[info exists ::env(BAND_TWINS)] && $::env(BAND_TWINS) == 1} {
  foreach net [sram_pin_nets] {
    foreach iterm [$net getITerms] { dict set sram_net_cells [[$iterm getInst] getName] 1 }
  }
}
# Every cell on a trunk net stays too, a resized clock leaf among them, since the trunk wiring is held
# through the round and reaches each pin by a via stack (lib/trunk.tcl). The clock inputs of sdlclkp_1,
# _2 and _4 share the area from x 4.71 to 5.94 um and y 1.12 to 1.26 um of the cell.
set trunk_cells {}
dict for {name clock} [trunk_net_clocks] {
  foreach iterm [[$block findNet $name] getITerms] { dict set trunk_cells [[$iterm getInst] getName] 1 }
}
set locations {}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set locations $name [$inst getLocation]
  if {[[$inst getMaster] isBlock]} continue
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
    $inst setPlacementStatus [expr {[dict exists $trunk_cells $name] ? "LOCKED" : "PLACED"}]
  } elseif {[dict exists $trunk_cells $name] && [$inst getPlacementStatus] ni {FIXED FIRM LOCKED COVER}} {
    $inst setPlacementStatus LOCKED
  } elseif {[$inst getPlacementStatus] in {FIXED FIRM LOCKED COVER}} {
    continue
  } elseif {[dict exists $clock_cells $name] || [odb::dbBoolProperty_find $inst sram_pin_cell] ne "NULL"
            || [dict exists $sram_net_cells $name]} {
    $inst setPlacementStatus LOCKED
  } else {
    $inst setPlacementStatus PLACED
  }
}

# TRUNK CELLS SIZED IN PLACE
# A locked cell that repair made wider can cover a fixed or locked neighbour, which legalization leaves as
# it is: in ECO round 1 of run back-25 a gate copy sized up to sdlclkp_4 covered the tap cell beside it.
# Such a cell takes the largest size of its family up to the new one that covers nothing, else its former
# master, and the report lists it.
set core [$block getCoreArea]
set held_boxes {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIXED FIRM LOCKED COVER}} { lappend held_boxes $inst [$inst getBBox] }
}
proc covers_held_cell {inst held_boxes core} {
  set box [$inst getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} { return 1 }
  foreach {other other_box} $held_boxes {
    if {$other eq $inst} continue
    if {$x0 < [$other_box xMax] && [$other_box xMin] < $x1 && $y0 < [$other_box yMax] && [$other_box yMin] < $y1} {
      return 1
    }
  }
  return 0
}
set resized_in_place 0
foreach inst $changed {
  set name [$inst getName]
  if {![dict exists $trunk_cells $name] || ![dict exists $masters $name]} continue
  if {![covers_held_cell $inst $held_boxes $core]} continue
  set former [dict get $masters $name]
  set resized [[$inst getMaster] getName]
  set sizes {}
  if {[regexp {^(.*)_([0-9]+)$} $resized -> family top] && [regexp {^(.*)_([0-9]+)$} $former -> former_family bottom]
      && $family eq $former_family} {
    for {set size [expr {$top - 1}]} {$size > $bottom} {incr size -1} {
      if {[[ord::get_db] findMaster ${family}_$size] ne "NULL"} { lappend sizes ${family}_$size }
    }
  }
  lappend sizes $former
  foreach master $sizes {
    $inst swapMaster [[ord::get_db] findMaster $master]
    if {![covers_held_cell $inst $held_boxes $core]} break
  }
  fail_if {[covers_held_cell $inst $held_boxes $core]} "$name covers a held cell with its former master $former"
  puts $report "trunk cell kept in place: $name $former to $resized, now [[$inst getMaster] getName]"
  incr resized_in_place
}
puts $report "trunk cells sized down again to fit in place: $resized_in_place"

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
# A hold buffer amid the SRAM pin cells of the second round of the trial found no site within 100 um, so a
# last try searches 500 um and 100 rows.
set legalized 0
foreach window {{20 10} {100 20} {500 100}} {
  if {![catch {detailed_placement -max_displacement $window}]} {
    set legalized 1
    break
  }
  puts $report "legalization within [lindex $window 0] um and [lindex $window 1] rows failed"
}
fail_if {!$legalized} "legalization failed within 500 um"
foreach inst [$block getInsts] {
  if {[dict exists $status [$inst getName]]} { $inst setPlacementStatus [dict get $status [$inst getName]] }
}
set moved $changed
set shifted 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $locations $name] && [dict get $locations $name] ne [$inst getLocation] && $inst ni $changed} {
    lappend moved $inst
    incr shifted
  }
}
global_connect
check_placement_but_srams

# WIRES TO ROUTE AGAIN
# Every net on a new, resized or moved cell loses its wire, but for the trunk nets, whose cells stay where
# they are: their wiring is held while the round routes, as in the antenna rounds.
set trunk_names [trunk_net_clocks]
set rerouted {}
foreach inst $moved {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [dict exists $trunk_names [$net getName]]} continue
    dict set rerouted [$net getName] 1
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
}
global_route -end_incremental -allow_congestion
foreach {net wire_id} $trunk_wires {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  [odb::dbWire_getWire $block $wire_id] attach $net
}
# Every trunk net carries the rule for detailed routing, also where the router dropped it on meeting
# congestion (GRT-0273, two nets of a trial).
puts $report "trunk nets given the rule after global routing: [restore_trunk_rule $trunk_rule]"
puts $report "round: [llength $changed] cells new or resized, $shifted neighbours moved aside, [dict size $rerouted] nets routed again, hold margin $eco_hold_margin ns"

# A trunk net on a resized leaf loses its wire and is routed again alone, in the session after this one:
# the held via stack's li1 pad, placed for the old master's clock input, shorted with other li1 of
# sdlclkp_4 on 7 trunk nets of run back-21, and routed with the other nets, such a net joined signal wiring
# on met1 (run back-21b).
set resized_trunks {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [dict exists $trunk_names [$net getName]] && [$net getWire] ne "NULL"} { dict set resized_trunks [$net getName] 1 }
  }
}
foreach name [dict keys $resized_trunks] {
  odb::dbWire_destroy [[$block findNet $name] getWire]
}
puts $report "trunk nets on resized leaves, to be routed alone again: [dict size $resized_trunks] [lrange [dict keys $resized_trunks] 0 9]"
