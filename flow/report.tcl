source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/lib/kit.tcl
source [file dirname [info script]]/lib/timing.tcl
set_thread_count $::env(THREADS)

# One mode at one corner a session, since OpenSTA applies derates and generated-clock latencies to every
# corner it holds.
lassign [split $::env(REPORT) _] mode corner
set name ${mode}_$corner
dict for {role values} [dict create slow {ss_100C_1v60 max} fast {ff_n40C_1v95 min}] {
  if {$role eq $corner} { lassign $values lib rules }
}
set handoff $build_dir/handoff
file mkdir $handoff

read_db $build_dir/6_final.odb
read_liberty $cell_dir/lib/sky130_fd_sc_hd__$lib.lib
foreach master $sram_masters { read_liberty $views_dir/$master.lib }
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $lib
set ::env(SIGNOFF_ROLE) $corner
set ::clock_tree_built 1

# PARASITICS
# The SDC is read after the SPEF, since it takes the clock latency of its reference registers from the timer
# (read first, it named a register 0.15 ns earlier than the extracted mean, run back-3).
extract_parasitics -ext_model_file $rcx_dir/rules.openrcx.sky130A.$rules.calibre
set spef [expr {$mode eq "func" ? "$handoff/tcr_$corner.spef" : "$build_dir/6_report_$name.spef"}]
write_spef $spef
read_spef $spef
read_constraints $flow_dir/constraints/$mode.sdc
# Every driver with a load must have extracted parasitics. Nets without loads (unused SRAM outputs) have
# no wire to extract.
report_parasitic_annotation -report_unannotated > $build_dir/6_report_$name.annotation
set file [open $build_dir/6_report_$name.annotation]
set lines [split [read $file] "\n"]
close $file
fail_if {![regexp {Found (\d+) unannotated drivers} [lindex $lines 0] -> unannotated]} "no parasitic annotation report"
set missing {}
foreach line [lrange $lines 1 end] {
  set pin [string trim $line]
  if {$pin eq "" || [string match Found* $pin]} break
  if {[string first / $pin] < 0} {
    set bterm [[ord::get_db_block] findBTerm $pin]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL" || [llength [[$bterm getNet] getITerms]]} { lappend missing $pin }
    continue
  }
  set found [sta::find_pin $pin]
  if {$found eq "NULL"} {
    lappend missing $pin
    continue
  }
  set net [$found net]
  if {$net eq "NULL"} continue
  set loads 0
  foreach other [get_pins -of_objects [get_nets [get_full_name $net]]] {
    if {[get_property $other direction] eq "input"} { incr loads }
  }
  if {$loads} { lappend missing $pin }
}
fail_if {[llength $missing]} "[llength $missing] of $unannotated unannotated drivers have loads, first [lrange $missing 0 4]"
if {$corner eq "slow"} { write_sdc -no_timestamp $handoff/tcr_$mode.sdc }

# REPORTS
set report [open $build_dir/6_report_$name.rpt w]
puts $report [format "%s %s  setup WNS %.3f ns TNS %.3f ns  hold WNS %.3f ns TNS %.3f ns" $mode $corner \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
close $report
report_clock_skew >> $build_dir/6_report_$name.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build_dir/6_report_$name.rpt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 3 > $build_dir/6_report_$name.paths
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 3 >> $build_dir/6_report_$name.paths
