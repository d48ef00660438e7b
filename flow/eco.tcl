# ECO ROUND
# Runs on the routed database ahead of fill. Timing is judged on wires extracted with the kit's slow rules,
# which the hold check at the fast corner reads too. A round is made only when the slow corner misses setup,
# the fast corner misses hold or a transition limit is broken.
# The extracted values reach the timer only through a SPEF.
extract_parasitics -ext_model_file $rcx_dir/rules.openrcx.sky130A.max.calibre
write_spef $build_dir/6_eco_before.spef
read_spef $build_dir/6_eco_before.spef
set eco_before [timing_summary]
set setup_slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]
set slew_misses [sta::max_slew_violation_count]
puts [format "eco: setup %.3f ns, hold %.3f ns, %d transition misses" $setup_slack $hold_slack $slew_misses]

# TRUNK RULE
# The antenna rounds' incremental global route drops the trunk rule on a net where it meets overflow
# (GRT-0273). Such a net gets the rule back and is routed again in this round.
set block [ord::get_db_block]
set trunk_rule [$block findNonDefaultRule clock_trunk]
fail_if {$trunk_rule eq "NULL"} "no clock_trunk rule in the database"
set lost_rule {}
foreach clock {clk_core clk_reg clk_sample} {
  dict for {name kind} [clock_tree_nets $clock] {
    if {$kind ne "trunk"} continue
    set net [$block findNet $name]
    if {[$net getNonDefaultRule] ne "NULL"} continue
    $net setNonDefaultRule $trunk_rule
    lappend lost_rule $net
  }
}
puts "eco: [llength $lost_rule] trunk nets without the rule"

set eco_report [open $build_dir/6_eco.rpt w]
puts $eco_report "before\n$eco_before\ntransition misses $slew_misses\ntrunk nets given the rule again [llength $lost_rule]"
if {$setup_slack >= 0 && $hold_slack >= 0 && $slew_misses == 0 && ![llength $lost_rule]} {
  puts $eco_report "no round needed"
  close $eco_report
  return
}

# CELLS AND NETS BEFORE
proc net_pins {net} {
  set pins [lmap bterm [$net getBTerms] { $bterm getName }]
  foreach iterm [$net getITerms] { lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  return [lsort $pins]
}
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set net_pins_before {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set net_pins_before [$net getName] [net_pins $net]
}

# REPAIR
global_route -start_incremental
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports test_mode]
if {$setup_slack < 0} { repair_timing -setup -setup_margin 0.05 -repair_tns 100 }
repair_timing -hold -hold_margin 0.03

# Only new and resized cells move. The rest are locked around legalization and placed again after it.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} continue
  if {[lindex [dict get $masters $name] 0] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement_but_srams

# Every net whose pins changed, every net of a resized or moved cell and every net given the trunk rule
# again loses its wires, so that detailed routing takes it again. The resizer's edits of routed nets leave
# wires that the router refuses (DRT-1010, a diagonal segment to an output pin).
set rerouted {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $net_pins_before $name] || [dict get $net_pins_before $name] ne [net_pins $net]} { dict set rerouted $name 1 }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} continue
  lassign [dict get $masters $name] master location
  if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set rerouted [$net getName] 1 }
  }
}
foreach net $lost_rule { dict set rerouted [$net getName] 1 }
set touched 0
foreach name [dict keys $rerouted] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr touched
  }
}
global_route -end_incremental -allow_congestion
global_connect
detailed_route -output_drc $build_dir/6_eco.drc -verbose 1
set antennas [check_antennas]
if {$antennas} {
  repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 30 -allow_congestion
  global_connect
  detailed_route -output_drc $build_dir/6_eco.drc -verbose 1
  set antennas [check_antennas]
}
set markers 0
if {[file exists $build_dir/6_eco.drc]} {
  set file [open $build_dir/6_eco.drc]
  foreach line [split [read $file] "\n"] {
    if {[string match "violation type*" $line]} { incr markers }
  }
  close $file
}
puts "eco: $touched nets routed again, $markers router markers, $antennas antenna violations"

extract_parasitics -ext_model_file $rcx_dir/rules.openrcx.sky130A.max.calibre
write_spef $build_dir/6_eco_after.spef
read_spef $build_dir/6_eco_after.spef
puts $eco_report "nets routed again $touched\nrouter markers $markers\nantenna violations $antennas\nafter\n[timing_summary]\ntransition misses [sta::max_slew_violation_count]"
close $eco_report
fail_if {$markers} "$markers router markers after the ECO, see $build_dir/6_eco.drc"
