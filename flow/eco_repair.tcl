source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/lib/kit.tcl
source [file dirname [info script]]/lib/timing.tcl
source [file dirname [info script]]/lib/checks.tcl
source [file dirname [info script]]/lib/layout.tcl
source [file dirname [info script]]/lib/clock.tcl
source [file dirname [info script]]/lib/trunk.tcl
source [file dirname [info script]]/lib/opens.tcl
source [file dirname [info script]]/lib/antenna.tcl
set_thread_count $::env(THREADS)

set ::clock_tree_built 1
# Two rounds. repair_design judges a net that it makes by the wire load model, which has no wire (EST-0027),
# so a buffer that it put into a long net left 1 mm of wire behind it at 0.96 ns of transition (run back-6).
# The second round judges those nets on their extracted wires.
# A third round sizes alone, on the extracted wires of the nets that the second round's hold repair makes,
# so that every net is judged on its wires after the last change to it.
set eco_round $::env(ECO_ROUND)
# Round 0 only gives far clock sinks a twin of their leaf buffer (band_twins in lib/clock.tcl), so that the
# rounds after it judge those clock nets on their wires.
set eco_out [dict get {0 5_eco_0 1 5_eco_1 2 5_eco_2 3 5_eco} $eco_round]
# A session that leaves trunk nets without a wire, or meets DRT-1231 (lib/opens.tcl), writes its database as
# the round's retry database and exits with 3, and make runs the round again from it: the trunk nets are
# routed alone in a session of their own, as in the antenna stage, and the session after it routes the rest.
set retry_db $build_dir/${eco_out}_retry.odb
set retried [file exists $retry_db]
if {$retried} {
  load_stage $retry_db func
  set block [ord::get_db_block]
  set report [open $build_dir/$eco_out.rpt a]
  puts $report "started again from $retry_db"
} else {
  set first [expr {[info exists ::env(BAND_TWINS)] && $::env(BAND_TWINS) == 1 ? "5_eco_0" : "5_route"}]
  load_stage $build_dir/[dict get [list 0 5_route 1 $first 2 5_eco_1 3 5_eco_2] $eco_round].odb func
  foreach {corner lib rules} $corners {
    read_spef -corner $corner $build_dir/5_3_eco${eco_round}_$corner.spef
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set report [open $build_dir/$eco_out.rpt w]
  puts $report "round $eco_round, routed, extracted\n[timing_summary]"
  puts $report "transition misses [sta::max_slew_violation_count], capacitance misses [sta::max_capacitance_violation_count]"
}
set trunk_rule [$block findNonDefaultRule clock_trunk]
fail_if {$trunk_rule eq "NULL"} "no trunk rule in the database"
if {!$retried} {
  source [file dirname [info script]]/eco_edit.tcl
}

# TRUNK SESSION
# The trunk nets without a wire are routed alone on the trunk layers, with the room at the SRAM pins kept,
# as in the trunk stage. A net left with a marker, or in that room, is routed with the other nets.
set unrouted [unrouted_trunk_nets]
if {[llength $unrouted]} {
  if {$retried} {
    set room [add_sram_pin_room]
    set marked [route_trunks_alone $retry_db.next $build_dir/${eco_out}_trunks.drc -verbose 1 -droute_end_iter 20]
    set crowding [remove_sram_pin_room $room $unrouted]
    foreach name $crowding {
      set net [$block findNet $name]
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
      if {[odb::dbBoolProperty_find $net trunk_with_other_nets] eq "NULL"} { odb::dbBoolProperty_create $net trunk_with_other_nets 1 }
    }
    lappend marked {*}$crowding
    # A marked trunk net met held signal wiring at its pins (2 of 11 nets on resized leaves in the trial of
    # this session). The first time in a round, the signal nets of its markers lose their wires, to be
    # routed after it, and the net is routed alone once more in the next session.
    set cleared {}
    set freed {}
    set trunk_names [trunk_net_clocks]
    foreach name $marked {
      set net [$block findNet $name]
      if {[odb::dbBoolProperty_find $net way_cleared_$eco_round] ne "NULL"} continue
      set partners {}
      foreach other [marker_partners $build_dir/${eco_out}_trunks.drc $name] {
        set other_net [$block findNet $other]
        if {$other_net eq "NULL" || [dict exists $trunk_names $other] || [$other_net getWire] eq "NULL"} continue
        lappend partners $other_net
      }
      if {![llength $partners]} continue
      foreach other_net $partners {
        if {[$other_net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$other_net getWire]
        lappend freed [$other_net getName]
      }
      odb::dbBoolProperty_create $net way_cleared_$eco_round 1
      odb::dbProperty_destroy [odb::dbBoolProperty_find $net trunk_with_other_nets]
      lappend cleared $name
    }
    puts $report "trunk session: [llength $unrouted] trunk nets routed alone, [llength $marked] marked [lrange $marked 0 9]"
    puts $report "trunk session: [llength $cleared] marked nets to be routed alone again after [llength $freed] signal nets in their way lost their wires: [join [lrange $freed 0 9]]"
  } else {
    puts $report "[llength $unrouted] trunk nets without a wire, to be routed alone in the next session"
  }
  close $report
  write_db $retry_db.next
  exit 3
}

# DETAILED ROUTE AND ANTENNA ROUNDS
route_with_trunks_held $retry_db.next $build_dir/$eco_out.drc -verbose 1
set rounds 0
set antennas [check_antennas]
puts $report "antenna violations after detailed routing $antennas"
while {$antennas && $rounds < 4} {
  incr rounds
  # The rule is off while the repair routes globally: with it, the router stopped on a trunk net of a trial
  # (GRT-0183, heap underflow).
  set before [trunk_net_pins]
  foreach net [$block getNets] { if {[$net getNonDefaultRule] ne "NULL"} { $net setNonDefaultRule NULL } }
  set locked [lock_trunk_cells]
  repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 30 -allow_congestion -diode_only
  global_connect
  unlock_cells $locked
  puts $report "trunk nets given the rule again after the repair: [restore_trunk_rule $trunk_rule]"
  # A trunk net already routed with the other nets may take a diode and be routed with them again.
  set changed [lmap name [changed_trunk_nets $before] {
    expr {[odb::dbBoolProperty_find [$block findNet $name] trunk_with_other_nets] eq "NULL" ? $name : [continue]}
  }]
  lappend changed {*}[lmap name [unrouted_trunk_nets] { expr {$name in $changed ? [continue] : $name} }]
  if {[llength $changed]} {
    puts $report "antenna round $rounds: [llength $changed] trunk nets given diodes or left without a wire, to be routed alone in the next session"
    close $report
    write_db $retry_db.next
    exit 3
  }
  route_with_trunks_held $retry_db.next $build_dir/$eco_out.drc -verbose 1
  set antennas [check_antennas]
  puts $report "round $rounds: antenna violations $antennas"
}
set markers [drc_marker_count $build_dir/$eco_out.drc]
set opens [check_opens $build_dir/$eco_out.opens]
puts $report "router markers $markers\nopen nets $opens"
set trunk_line [trunk_counts_line "ECO round $eco_round"]
puts $trunk_line
puts $report $trunk_line
close $report

if {$markers || $antennas || $opens} { write_db $build_dir/${eco_out}_failed.odb }
fail_if {$markers} "$markers router markers, see $build_dir/$eco_out.drc"
fail_if {$antennas} "$antennas antenna violations after $rounds rounds"
fail_if {$opens} "$opens open nets, see $build_dir/$eco_out.opens"
check_trunk_rule
write_db $build_dir/$eco_out.odb
