source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/lib/kit.tcl
source [file dirname [info script]]/lib/timing.tcl
source [file dirname [info script]]/lib/checks.tcl
source [file dirname [info script]]/lib/opens.tcl
source [file dirname [info script]]/lib/clock.tcl
source [file dirname [info script]]/lib/trunk.tcl
set_thread_count $::env(THREADS)

set ::clock_tree_built 1
load_stage $build_dir/5_1_grt.odb func

# TRUNK ROUTE
# The trunk nets are routed before every other net, alone and on met3 and met4 only, so that below met3 they
# have nothing but the via stack at each pin. Routed among the signal nets, they joined neighbouring pins on
# met1 and met2 (2,077 wrong segments after detailed routing on run back-20). The next stage holds them.
# Each pass of the trunk route ends after 20 iterations: on release 1.2's global route with the room at the
# SRAM pins the markers stood at 8 or 9 from the 14th iteration to the 64th (trial-B4).
set room [add_sram_pin_room]
puts "room kept at the SRAM pins: [llength $room] obstructions"
set marked [route_trunks_alone "" $build_dir/5_2_trunks.drc -verbose 1 -droute_end_iter 20]

# A trunk net that the route could not keep out of the room in front of an SRAM pin is routed with the
# other nets, so that the router can move it from the pin's way (a met4 short at PB2's dout1[17] with
# the trunk held, trial-B3). So is a net with a marker against the room, which the passes count.
set crowding [remove_sram_pin_room $room [dict keys [trunk_net_clocks]]]
foreach name $crowding {
  set net [[ord::get_db_block] findNet $name]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  if {[odb::dbBoolProperty_find $net trunk_with_other_nets] eq "NULL"} { odb::dbBoolProperty_create $net trunk_with_other_nets 1 }
}
set report [open $build_dir/5_2_trunks.rpt w]
puts $report "trunk nets left with a marker, to be routed with the other nets: [llength $marked] [lrange $marked 0 9]"
puts $report "trunk nets in the room at the SRAM pins, to be routed with the other nets: [llength $crowding] [lrange $crowding 0 9]"
set trunk_line [trunk_counts_line "the trunk route"]
puts $trunk_line
puts $report $trunk_line
close $report
write_db $build_dir/5_2_trunks.odb
