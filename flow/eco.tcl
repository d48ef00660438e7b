# ROUTED TIMING
# Read on wires extracted with the kit's slow rules, which the hold figure at the fast corner reads too. The
# extracted values reach the timer only through a SPEF.
extract_parasitics -ext_model_file $rcx_dir/rules.openrcx.sky130A.max.calibre
write_spef $build_dir/6_eco.spef
read_spef $build_dir/6_eco.spef
set setup_slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]
set slew_misses [sta::max_slew_violation_count]
puts [format "eco: setup %.3f ns, hold %.3f ns, %d transition misses" $setup_slack $hold_slack $slew_misses]

# TRUNK RULE
# The antenna rounds' incremental global route can drop the trunk rule on a net where it meets overflow
# (GRT-0273). Such a net is counted here, and the clock report judges its wires.
set block [ord::get_db_block]
set lost_rule 0
foreach clock {clk_core clk_reg clk_sample} {
  dict for {name kind} [clock_tree_nets $clock] {
    if {$kind eq "trunk" && [[$block findNet $name] getNonDefaultRule] eq "NULL"} { incr lost_rule }
  }
}

set report [open $build_dir/6_eco.rpt w]
puts $report "routed, extracted with the slow rules\n[timing_summary]\ntransition misses $slew_misses\ntrunk nets without the rule $lost_rule"
close $report
