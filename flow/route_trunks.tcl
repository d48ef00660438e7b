source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/lib/kit.tcl
source [file dirname [info script]]/lib/timing.tcl
source [file dirname [info script]]/lib/checks.tcl
source [file dirname [info script]]/lib/opens.tcl
source [file dirname [info script]]/lib/clock.tcl
source [file dirname [info script]]/lib/trunk.tcl
set_thread_count $::env(THREADS)

set ::clock_tree_built 1
load_stage $build_dir/5_2_srams.odb func

# TRUNK ROUTE
# The trunk nets are routed before every other net, alone and on met3 and met4 only, so that below met3 they
# have nothing but the via stack at each pin. Routed among the signal nets, they joined neighbouring pins on
# met1 and met2 (2,077 wrong segments after detailed routing on run back-20). The next stage holds them.
# The SRAM pin nets are routed and held already (route_srams.tcl). Each pass of the trunk route ends after
# 20 iterations: on release 1.2's global route the markers stood at 8 or 9 from the 14th iteration to the
# 64th (trial-B4).
set marked [route_trunks_alone "" $build_dir/5_2_trunks.drc -verbose 1 -droute_end_iter 20]

set report [open $build_dir/5_2_trunks.rpt w]
puts $report "trunk nets left with a marker, to be routed with the other nets: [llength $marked] [lrange $marked 0 9]"
set trunk_line [trunk_counts_line "the trunk route"]
puts $trunk_line
puts $report $trunk_line
close $report
write_db $build_dir/5_2_trunks.odb
