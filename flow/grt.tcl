source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/lib/kit.tcl
source [file dirname [info script]]/lib/timing.tcl
source [file dirname [info script]]/lib/checks.tcl
source [file dirname [info script]]/lib/layout.tcl
source [file dirname [info script]]/lib/clock.tcl
source [file dirname [info script]]/lib/trunk.tcl
set_thread_count $::env(THREADS)

# The diode cell's pin loses the gate area that the kit LEF gives it (see ANTENNAS below).
proc clear_diode_gate_area {} {
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
  fail_if {$master eq "NULL"} "no diode cell in the database"
  set pin [$master findMTerm DIODE]
  fail_if {$pin eq "NULL" || ![$pin hasDefaultAntennaModel]} "the diode cell's pin has no antenna model"
  # createDefaultAntennaModel gives an existing model back empty.
  $pin createDefaultAntennaModel
}

set ::clock_tree_built 1
load_stage $build_dir/4_cts.odb func
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# GLOBAL ROUTE
# Only met1 and met2 keep some capacity back for pin access. After three rounds the gcells along the SRAM
# pin edges overflowed by 699 with adjustments of 0.6, 0.45, 0.2 and 0.15, by 237 at about half of those and
# by 97 with none.
set_global_routing_layer_adjustment met1 0.2
set_global_routing_layer_adjustment met2 0.1
set_global_routing_layer_adjustment met3 0.0
set_global_routing_layer_adjustment met4 0.0
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
file delete -force $build_dir/5_1_grt.congestion.rpt
global_route -congestion_report_file $build_dir/5_1_grt.congestion.rpt -verbose -allow_congestion

# REPAIR
# Routes detour round the SRAMs, and some nets then break the transition limit (4.4 ns on a clock gate's
# enable). The resizer runs again on global-route parasitics, and the nets it touched are routed again. The
# SRAM pin nets are held: each joins its pin to a cell beside it, and the buffers that repair put on the
# detours of their global routes stood up to 90 um from the pin.
# Clock nets are held too: the buffers that repair put on a trunk net in the channel beside PB2 could not
# be routed again (overflow 396 on that net alone, run back-13's first try).
estimate_parasitics -global_routing
set held [sram_pin_nets]
foreach clock {clk_core clk_reg clk_sample} {
  dict for {name kind} [clock_tree_nets $clock] { lappend held [$block findNet $name] }
}
set held [sta_nets $held]
set_dont_touch $held
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports test_mode]
unset_dont_touch $held
global_route -start_incremental
legalize
global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/5_1_grt.congestion.rpt
global_connect
check_placement_but_srams

# Detailed routing starts only from a global route without overflow, so the stage stops after its reports
# if any is left.
set overflow 0
if {[file exists $build_dir/5_1_grt.congestion.rpt]} {
  set file [open $build_dir/5_1_grt.congestion.rpt]
  foreach line [split [read $file] "\n"] {
    if {[regexp {overflow:(\d+)} $line -> value]} { incr overflow $value }
  }
  close $file
}

# ANTENNAS
# The kit LEF gives the diode cell's pin a gate area equal to its diffusion (0.4347 um2), though the cell
# has no poly, so check_antennas would count every diode as gate area too and pass nets whose gates are
# still over the limit in the GDS. The pin's gate area is cleared before the first repair, and the
# database keeps that for every later stage and for sign-off's check_antennas.
clear_diode_gate_area
# Diodes go in on the global route, so that one detailed route takes them. Without -allow_congestion the
# repair's incremental reroute stopped on the overflow at the SRAM pin edges (GRT-0232). The router's
# check after detailed routing catches what this estimate misses.
estimate_parasitics -global_routing
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 3 -ratio_margin 30 -allow_congestion
global_connect
check_placement_but_srams

# TRUNK RULE
# Clock nets from the pin to the last buffer level carry twice the minimum width and spacing on met3 and
# met4, and are routed on those two layers. The rule is assigned after global routing. Given before it, the
# router dropped it on congested trunk nets (GRT-0273): along the SRAM pin edges while their gcells
# overflowed (run back-3), and with no overflow left, on two nets in the channel beside PB2 that the clock
# pins share with the reset pins (run back-13's second try). The detailed router draws the wide wires from
# the single-width guides without opens (run back-2).
set widths {}
set spacings {}
foreach name $clock_layers {
  set layer [$tech findLayer $name]
  lappend widths $name [expr {2.0 * [$layer getWidth] / $dbu}]
  lappend spacings $name [expr {2.0 * [$layer getSpacing] / $dbu}]
}
create_ndr -name clock_trunk -width $widths -spacing $spacings
set trunks 0
foreach clock {clk_core clk_reg clk_sample} {
  dict for {name kind} [clock_tree_nets $clock] {
    if {$kind ne "trunk"} continue
    assign_ndr -ndr clock_trunk -net $name
    incr trunks
  }
}
puts "trunk nets with the rule: $trunks"
set guide_line "[trunk_guides_line]; [trunk_sink_spacing_line]"
puts $guide_line

estimate_parasitics -global_routing
set report [open $build_dir/5_1_grt.rpt w]
puts $report "global route overflow $overflow"
puts $report "trunk nets $trunks"
puts $report $guide_line
puts $report [timing_summary]
close $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build_dir/5_1_grt.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 3 > $build_dir/5_1_grt.paths
report_checks -path_delay min -scenes fast -group_path_count 5 -sort_by_slack -digits 3 >> $build_dir/5_1_grt.paths
fail_if {$overflow} "global route overflow $overflow, see $build_dir/5_1_grt.congestion.rpt"

# A net that reaches global routing with a rule and is routed without it keeps the rule in the database,
# and the router says so only in its log (GRT-0273), which the stage reads back.
set log_file $build_dir/5_1_grt.log
fail_if {![file readable $log_file]} "cannot read $log_file for dropped trunk rules"
set file [open $log_file]
set dropped [regexp -all -line {GRT-0273} [read $file]]
close $file
fail_if {$dropped} "the global router routed $dropped trunk nets without the trunk rule (GRT-0273), see $log_file"
write_db $build_dir/5_1_grt.odb

# PICTURE
save_image -width 900 -display_option {Instances/Physical/Welltap false} -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} -display_option {{Heat Maps/Routing Congestion} true} $build_dir/5_1_grt.png
