source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/lib/kit.tcl
source [file dirname [info script]]/lib/timing.tcl
source [file dirname [info script]]/lib/checks.tcl
source [file dirname [info script]]/lib/layout.tcl
source [file dirname [info script]]/lib/clock.tcl
source [file dirname [info script]]/lib/opens.tcl
set_thread_count $::env(THREADS)

set ::clock_tree_built 1
# Two rounds. repair_design judges a net that it makes by the wire load model, which has no wire (EST-0027),
# so a buffer that it put into a long net left 1 mm of wire behind it at 0.96 ns of transition (run back-6).
# The second round judges those nets on their extracted wires.
set eco_round $::env(ECO_ROUND)
set eco_out [expr {$eco_round == 1 ? "5_eco_1" : "5_eco"}]
load_stage $build_dir/[expr {$eco_round == 1 ? "5_route" : "5_eco_1"}].odb func
foreach {corner lib rules} $corners {
  read_spef -corner $corner $build_dir/5_3_eco${eco_round}_$corner.spef
}
set block [ord::get_db_block]
set report [open $build_dir/$eco_out.rpt w]
puts $report "round $eco_round, routed, extracted\n[timing_summary]"
puts $report "transition misses [sta::max_slew_violation_count], capacitance misses [sta::max_capacitance_violation_count]"

# CELLS BEFORE THE ROUND
set masters {}
set status {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set status [$inst getName] [$inst getPlacementStatus]
}

# The global router works incrementally from here, so that it routes every net that the round makes or
# changes. A net made before this point got no guide and no wire (8 band leaves of the trial).
global_route -start_incremental

# CLOCK LEAVES BEHIND THE MACROS
# The tree builder left the leaf buffers of the registers in the bands behind the macros below the macros,
# with up to 1 mm of wire round them (196 register clock pins over 150 ps at the typical corner, worst 366 ps,
# run back-6; on its extracted wires 219 pins were over 0.22 ns at the slow corner, in 23 leaves). In the
# first round, a leaf with registers over 0.2 ns at the slow corner gets a buffer of its driver's size amid
# them, which drives them and the registers within 20 um of them, and the leaf's wire up to that buffer
# takes the trunk rule once the global router has drawn it, as at the global-route stage (given before,
# the router dropped the rule on 9 nets of the trial, GRT-0273).
set leaf_limit 0.2
set leaf_buffers {}
set trunk_rule [$block findNonDefaultRule clock_trunk]
fail_if {$trunk_rule eq "NULL"} "no trunk rule in the database"
if {$eco_round == 1} {
  set um [$block getDbUnitsPerMicron]
  foreach clock {clk_core clk_reg clk_sample} {
    dict for {name kind} [clock_tree_nets $clock] {
      if {$kind ne "leaf"} continue
      set net [$block findNet $name]
      set driver ""
      set sinks {}
      set slow {}
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} { set driver [$iterm getInst]; continue }
        lappend sinks $iterm
        set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        fail_if {$pin eq "NULL"} "no timer pin for a sink of $name"
        if {[get_property $pin slew_max] > $leaf_limit} { lappend slow $iterm }
      }
      if {![llength $slow] || $driver eq ""} continue
      set xs [lmap iterm $slow { lindex [$iterm getAvgXY] 1 }]
      set ys [lmap iterm $slow { lindex [$iterm getAvgXY] 2 }]
      set x0 [expr {[tcl::mathfunc::min {*}$xs] - 20 * $um}]
      set x1 [expr {[tcl::mathfunc::max {*}$xs] + 20 * $um}]
      set y0 [expr {[tcl::mathfunc::min {*}$ys] - 20 * $um}]
      set y1 [expr {[tcl::mathfunc::max {*}$ys] + 20 * $um}]
      set moved_sinks {}
      set sx 0.0
      set sy 0.0
      foreach iterm $sinks {
        lassign [$iterm getAvgXY] found x y
        if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} continue
        lappend moved_sinks $iterm
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
      }
      set buffer_name [$driver getName]_band
      set buffer [odb::dbInst_create $block [$driver getMaster] $buffer_name]
      $buffer setLocation [expr {round($sx / [llength $moved_sinks])}] [expr {round($sy / [llength $moved_sinks])}]
      $buffer setPlacementStatus PLACED
      set band_net [odb::dbNet_create $block ${name}_band]
      $band_net setSigType CLOCK
      foreach iterm [$buffer getITerms] {
        switch [$iterm getIoType] {
          INPUT { $iterm connect $net }
          OUTPUT { $iterm connect $band_net }
        }
      }
      foreach iterm $moved_sinks {
        $iterm disconnect
        $iterm connect $band_net
      }
      lappend leaf_buffers $buffer
      puts $report "leaf $name: [llength $moved_sinks] of [llength $sinks] registers on $buffer_name"
    }
  }
}
puts $report "leaf buffers added behind the macros: [llength $leaf_buffers]"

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
# The margin covers the difference between the flow's extraction and sign-off's.
set eco_hold_margin 0.05
if {$eco_round == 1} {
  unset_case_analysis [get_ports test_mode]
  repair_design
  set_case_analysis 0 [get_ports test_mode]
  repair_timing -hold -hold_margin $eco_hold_margin
} else {
  # The second round repairs hold on the extracted wires, then transitions on the global routes, whose
  # detours round the macros the wire load model and the Steiner estimate both miss: they gave 0.94 ns where
  # extraction gave 0.93 on the net that the first round left (run back-6). Hold on the global routes found
  # 14 endpoints that extraction holds at +0.072 ns or more.
  repair_timing -hold -hold_margin $eco_hold_margin
  estimate_parasitics -global_routing
  unset_case_analysis [get_ports test_mode]
  repair_design
  set_case_analysis 0 [get_ports test_mode]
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
set locations {}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set locations $name [$inst getLocation]
  if {[[$inst getMaster] isBlock]} continue
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
    $inst setPlacementStatus PLACED
  } elseif {[$inst getPlacementStatus] in {FIXED FIRM LOCKED COVER}} {
    continue
  } elseif {[dict exists $clock_cells $name] || [odb::dbBoolProperty_find $inst sram_pin_cell] ne "NULL"} {
    $inst setPlacementStatus LOCKED
  } else {
    $inst setPlacementStatus PLACED
  }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
if {[catch {detailed_placement -max_displacement {20 10}}]} {
  puts $report "legalization within 20 um failed, retried within 100 um"
  detailed_placement -max_displacement {100 20}
}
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
# Every net on a new, resized or moved cell loses its wire. The trunk nets are routed again from their
# guides as in the antenna rounds, since the router reads a wide wire at the default width and cuts it.
set rerouted {}
foreach inst $moved {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set rerouted [$net getName] 1
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
}
global_route -end_incremental -allow_congestion
# Every trunk net carries the rule for detailed routing, whether it is new (the nets up to the leaf buffers
# added above) or the global router dropped the rule on it where it met congestion (GRT-0273, two nets of
# the trial). The detailed router draws the wide wires from single-width guides, as after the global-route
# stage.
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
puts $report "trunk nets given the rule after global routing: [restore_trunk_rule $trunk_rule]"
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts $report "round: [llength $changed] cells new or resized, $shifted neighbours moved aside, [dict size $rerouted] nets routed again, hold margin $eco_hold_margin ns"

# DETAILED ROUTE AND ANTENNA ROUNDS
detailed_route -output_drc $build_dir/$eco_out.drc -verbose 1
set rounds 0
set antennas [check_antennas]
puts $report "antenna violations after detailed routing $antennas"
while {$antennas && $rounds < 4} {
  incr rounds
  # The rule is off while the repair routes globally: with it, the router stopped on a new trunk net of the
  # trial (GRT-0183, heap underflow).
  foreach net [$block getNets] { if {[$net getNonDefaultRule] ne "NULL"} { $net setNonDefaultRule NULL } }
  repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 30 -allow_congestion
  global_connect
  puts $report "trunk nets given the rule again after the repair: [restore_trunk_rule $trunk_rule]"
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  detailed_route -output_drc $build_dir/$eco_out.drc -verbose 1
  set antennas [check_antennas]
  puts $report "round $rounds: antenna violations $antennas"
}
set markers 0
set file [open $build_dir/$eco_out.drc]
foreach line [split [read $file] "\n"] {
  if {[string match "violation type*" $line]} { incr markers }
}
close $file
set opens [check_opens $build_dir/$eco_out.opens]
puts $report "router markers $markers\nopen nets $opens"
close $report

if {$markers || $antennas || $opens} { write_db $build_dir/${eco_out}_failed.odb }
fail_if {$markers} "$markers router markers, see $build_dir/$eco_out.drc"
fail_if {$antennas} "$antennas antenna violations after $rounds rounds"
fail_if {$opens} "$opens open nets, see $build_dir/$eco_out.opens"
write_db $build_dir/$eco_out.odb
