source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/lib/kit.tcl
source [file dirname [info script]]/lib/timing.tcl
source [file dirname [info script]]/lib/checks.tcl
source [file dirname [info script]]/lib/opens.tcl
source [file dirname [info script]]/lib/antenna.tcl
source [file dirname [info script]]/lib/clock.tcl
source [file dirname [info script]]/lib/trunk.tcl
set_thread_count $::env(THREADS)

set ::clock_tree_built 1
# A session that met DRT-1231 leaves its database as 5_route_retry.odb (lib/opens.tcl), and make starts
# the stage again from it.
set retry_db $build_dir/5_route_retry.odb
load_stage [expr {[file exists $retry_db] ? $retry_db : "$build_dir/5_2_route.odb"}] func

# ANTENNA ROUNDS
# Each round repairs what the routed wires show and routes the changed nets again with the trunk wiring
# held. A trunk net that the repair gives a diode, or whose wire DRT-1231 removed, is routed alone first,
# in a session of its own (lib/trunk.tcl), and the session after it routes the rest. Rerouted over their
# old wires, the wide trunk segments were cut and 62 trunk nets left open without a marker (run back-2), so
# a trunk net that changed is routed again from its guides.
set retried [file exists $retry_db]
if {$retried} {
  set unrouted [unrouted_trunk_nets]
  if {[llength $unrouted]} {
    set room [add_sram_pin_room]
    set marked [route_trunks_alone $retry_db.next $build_dir/5_route_trunks.drc -verbose 1 -droute_end_iter 20]
    set crowding [remove_sram_pin_room $room $unrouted]
    foreach name $crowding {
      set net [[ord::get_db_block] findNet $name]
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
      if {[odb::dbBoolProperty_find $net trunk_with_other_nets] eq "NULL"} { odb::dbBoolProperty_create $net trunk_with_other_nets 1 }
    }
    lappend marked {*}$crowding
    puts "antenna stage: [llength $unrouted] trunk nets routed alone, [llength $marked] left to route with the other nets"
    write_db $retry_db.next
    exit 3
  }
  route_with_trunks_held $retry_db.next $build_dir/5_route.drc -verbose 1
}
set antennas [check_antennas]
set report [open $build_dir/5_route.rpt w]
if {$retried} { puts $report "started again from $retry_db" }
puts $report "antenna violations after detailed routing $antennas"
set rounds 0
while {$antennas && $rounds < 4} {
  incr rounds
  set before [trunk_net_pins]
  # Diodes only: the repair's jumpers took the wires of 4 held trunk nets, which the router then met as
  # routed nets after a route with them held, and stopped on DRT-0218 (run back-21).
  # The cells on trunk nets are locked while the diodes are placed: moved aside by them, 4 held trunk nets
  # lost their pins in each round and went back to the trunk route (run back-21).
  set locked [lock_trunk_cells]
  repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 30 -allow_congestion -diode_only
  global_connect
  unlock_cells $locked
  # A trunk net already routed with the other nets may take a diode and be routed with them again.
  set changed [lmap name [changed_trunk_nets $before] {
    expr {[odb::dbBoolProperty_find [[ord::get_db_block] findNet $name] trunk_with_other_nets] eq "NULL" ? $name : [continue]}
  }]
  lappend changed {*}[lmap name [unrouted_trunk_nets] { expr {$name in $changed ? [continue] : $name} }]
  if {[llength $changed]} {
    puts "antenna stage: [llength $changed] trunk nets given diodes or left without a wire, to be routed alone in the next session"
    close $report
    write_db $retry_db.next
    exit 3
  }
  route_with_trunks_held $retry_db.next $build_dir/5_route.drc -verbose 1
  set antennas [check_antennas]
  puts $report "round $rounds: antenna violations $antennas"
}

# MARKERS LEFT
# The last route can end with a marker that its iterations did not clear: a met3 spacing at SB1's pin
# addr1[6] between its net and the macro's obstruction in runs back-23 and back-24, which the same net
# routed alone again met twice, and again with its signal neighbours. The held trunk wire of a tap beside
# the pin left the router no other way in: with that trunk net routed with the other nets, the marker went.
# So the nets that the markers name lose their wires and are routed again, and at the second try so do the
# nets with a pin within 10 um of a marker, a held trunk net among them going to the route of the other
# nets, as one that the trunk route could not finish does. Such a net is routed in a new session: routed
# in the session that had held it, tap 137's net stopped the router on DRT-0218 (guide not connected) in
# run back-25, and it routed clean from the database written by that session (exp2). A trunk net that a
# marker names goes to a trunk session of its own, as a repaired one does.
set tries 0
while {[drc_marker_count $build_dir/5_route.drc] && !$antennas && $tries < 2} {
  incr tries
  set block [ord::get_db_block]
  set clocks [trunk_net_clocks]
  set names [drc_nets $build_dir/5_route.drc]
  set trunk_session 0
  if {$tries == 2} {
    foreach name [nets_near_markers $build_dir/5_route.drc 10.0] {
      set net [$block findNet $name]
      if {[dict exists $clocks $name] && [odb::dbBoolProperty_find $net trunk_with_other_nets] eq "NULL"} {
        odb::dbBoolProperty_create $net trunk_with_other_nets 1
        set trunk_session 1
      }
      if {$name ni $names} { lappend names $name }
    }
  }
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    if {[dict exists $clocks $name] && [odb::dbBoolProperty_find $net trunk_with_other_nets] eq "NULL"} { set trunk_session 1 }
  }
  puts "antenna stage: try $tries at the markers left, wires removed from [join $names { }]"
  puts $report "markers left on [llength $names] nets, their wires removed and routed again"
  if {$trunk_session} {
    close $report
    write_db $retry_db.next
    exit 3
  }
  route_with_trunks_held $retry_db.next $build_dir/5_route.drc -verbose 1
  set antennas [check_antennas]
  puts $report "after the route of those nets: antenna violations $antennas"
}

set markers [drc_marker_count $build_dir/5_route.drc]
puts $report "router markers $markers"
set opens [check_opens $build_dir/5_route.opens]
puts $report "open nets $opens"
set trunk_line [trunk_counts_line "the antenna rounds"]
puts $trunk_line
puts $report $trunk_line
close $report

# A failed stage keeps its database under another name, since make removes the target.
if {$markers || $antennas || $opens} { write_db $build_dir/5_route_failed.odb }
fail_if {$markers} "$markers router markers, see $build_dir/5_route.drc"
fail_if {$antennas} "$antennas antenna violations after $rounds rounds"
fail_if {$opens} "$opens open nets, see $build_dir/5_route.opens"
check_trunk_rule
write_db $build_dir/5_route.odb
