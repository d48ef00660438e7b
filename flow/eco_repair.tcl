source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/lib/kit.tcl
source [file dirname [info script]]/lib/timing.tcl
source [file dirname [info script]]/lib/checks.tcl
source [file dirname [info script]]/lib/layout.tcl
source [file dirname [info script]]/lib/clock.tcl
source [file dirname [info script]]/lib/opens.tcl
set_thread_count $::env(THREADS)

set ::clock_tree_built 1
load_stage $build_dir/5_route.odb func
foreach {corner lib rules} $corners {
  read_spef -corner $corner $build_dir/5_3_eco_$corner.spef
}
set block [ord::get_db_block]
set report [open $build_dir/5_eco.rpt w]
puts $report "routed, extracted\n[timing_summary]"
puts $report "transition misses [sta::max_slew_violation_count], capacitance misses [sta::max_capacitance_violation_count]"

# CELLS BEFORE THE ROUND
set masters {}
set status {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set status [$inst getName] [$inst getPlacementStatus]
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
global_route -start_incremental
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports test_mode]
# The margin covers the difference between the flow's extraction and sign-off's.
set eco_hold_margin 0.05
repair_timing -hold -hold_margin $eco_hold_margin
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
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts $report "round: [llength $changed] cells new or resized, $shifted neighbours moved aside, [dict size $rerouted] nets routed again, hold margin $eco_hold_margin ns"

# DETAILED ROUTE AND ANTENNA ROUNDS
detailed_route -output_drc $build_dir/5_eco.drc -verbose 1
set rounds 0
set antennas [check_antennas]
puts $report "antenna violations after detailed routing $antennas"
while {$antennas && $rounds < 4} {
  incr rounds
  repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 30 -allow_congestion
  global_connect
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  detailed_route -output_drc $build_dir/5_eco.drc -verbose 1
  set antennas [check_antennas]
  puts $report "round $rounds: antenna violations $antennas"
}
set markers 0
set file [open $build_dir/5_eco.drc]
foreach line [split [read $file] "\n"] {
  if {[string match "violation type*" $line]} { incr markers }
}
close $file
set opens [check_opens $build_dir/5_eco.opens]
puts $report "router markers $markers\nopen nets $opens"
close $report

if {$markers || $antennas || $opens} { write_db $build_dir/5_eco_failed.odb }
fail_if {$markers} "$markers router markers, see $build_dir/5_eco.drc"
fail_if {$antennas} "$antennas antenna violations after $rounds rounds"
fail_if {$opens} "$opens open nets, see $build_dir/5_eco.opens"
write_db $build_dir/5_eco.odb
