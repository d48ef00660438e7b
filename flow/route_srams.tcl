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

# SRAM PIN ROUTE
# The SRAM pin nets are routed first, alone, and held while the trunk nets are routed. With room kept in
# front of every SRAM pin instead, six trunk nets whose leaves stand by the macros could not be finished by
# the trunk route and went to the other nets (run back-21).
set markers [route_sram_nets_alone $build_dir/5_2_srams.drc -verbose 1]
set report [open $build_dir/5_2_srams.rpt w]
puts $report "SRAM pin nets routed alone, router markers $markers"
close $report
write_db $build_dir/5_2_srams.odb
