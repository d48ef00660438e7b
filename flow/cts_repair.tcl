source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/lib/kit.tcl
source [file dirname [info script]]/lib/timing.tcl
source [file dirname [info script]]/lib/checks.tcl
source [file dirname [info script]]/lib/layout.tcl
source [file dirname [info script]]/lib/clock.tcl
source [file dirname [info script]]/lib/trunk.tcl
set_thread_count $::env(THREADS)

# The SDC is read with the tree built, so port budgets count from the registers' mean clock arrival.
set ::clock_tree_built 1
load_stage $build_dir/4_1_tree.odb func
estimate_parasitics -placement
set before [timing_summary]

# REPAIR
# Both corners are loaded, so setup is repaired at the slow corner and hold at the fast one in one pass each.
# The hold margin covers the step from placement estimates to extracted wires.
repair_timing -setup -setup_margin 0.1 -repair_tns 100
repair_timing -hold -hold_margin 0.1
global_connect

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
legalize
optimize_mirroring
check_placement_but_srams
estimate_parasitics -placement
check_constrained $build_dir/4_cts.setup

# REPORTS
set report [open $build_dir/4_cts.rpt w]
puts $report "after the tree\n$before"
puts $report "after repair and detailed placement\n[timing_summary]"
puts $report [trunk_sink_spacing_line]
close $report
report_clock_skew -scenes slow >> $build_dir/4_cts.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build_dir/4_cts.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 3 > $build_dir/4_cts.paths
report_checks -path_delay min -scenes fast -group_path_count 5 -sort_by_slack -digits 3 >> $build_dir/4_cts.paths
write_db $build_dir/4_cts.odb

# PICTURE
save_image -width 900 -display_option {Instances/Physical/Welltap false} -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} -display_option {Nets/Signal false} $build_dir/4_cts.png
