source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/lib/kit.tcl
source [file dirname [info script]]/lib/timing.tcl
source [file dirname [info script]]/lib/checks.tcl
source [file dirname [info script]]/lib/opens.tcl
source [file dirname [info script]]/lib/clock.tcl
source [file dirname [info script]]/lib/trunk.tcl
set_thread_count $::env(THREADS)

set ::clock_tree_built 1
load_stage $build_dir/5_2_trunks.odb func

# DETAILED ROUTE
# Every other net is routed with the trunk wiring of the last stage held (lib/trunk.tcl).
route_with_trunks_held "" $build_dir/5_2_route.drc -verbose 1
set markers [drc_marker_count $build_dir/5_2_route.drc]
set opens [check_opens $build_dir/5_2_route.opens]
set report [open $build_dir/5_2_route.rpt w]
puts $report "router markers $markers"
puts $report "open nets $opens"
set trunk_line [trunk_counts_line "detailed routing"]
puts $trunk_line
puts $report $trunk_line
close $report
if {$opens} { write_db $build_dir/5_2_route_failed.odb }
fail_if {$opens} "$opens open nets after detailed routing, see $build_dir/5_2_route.opens"
check_trunk_rule
write_db $build_dir/5_2_route.odb
