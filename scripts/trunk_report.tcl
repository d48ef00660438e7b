set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/settings.tcl
if {![info exists ::env(BUILD_DIR)]} { set ::env(BUILD_DIR) build/tcr }
source $root/flow/lib/kit.tcl
source $root/flow/lib/clock.tcl
source $root/flow/lib/trunk.tcl
set db_file [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/6_final.odb"}]
set report_file [expr {[info exists ::env(TRUNK_REPORT)] ? $::env(TRUNK_REPORT) : "$build_dir/trunk_report.rpt"}]
fail_if {![file readable $db_file]} "trunk_report: database '$db_file' missing"
file mkdir [file dirname $report_file]

read_db $db_file
set tech [ord::get_db_tech]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set judged [judge_trunk_segments]
set nets [dict get $judged nets]
set totals [dict get $judged totals]
set failures [dict get $judged failures]
set segment_count [dict get $judged segments]

# REPORT
set summary {}
set per_clock [lmap clock {clk_core clk_reg clk_sample} { format "%s %d" $clock [llength [lsearch -all -exact [dict values $nets] $clock]] }]
lappend summary [format "trunk_report: %d trunk nets (%s), %d segments, read from %s" [dict size $nets] [join $per_clock ", "] $segment_count $db_file]
foreach layer [$tech getLayers] {
  set layer_name [$layer getName]
  if {![dict exists $totals $layer_name,count]} continue
  lappend summary [format "  %-5s %6d segments %10.1f um" $layer_name [dict get $totals $layer_name,count] [expr {double([dict get $totals $layer_name,length]) / $dbu}]]
}
lappend summary [format "  verdicts: %s" [join [lmap {verdict count} [dict get $judged verdicts] { format "%s %d" $verdict $count }] ", "]]
lappend summary "  stubs may reach [join [lmap value [lsort -unique -integer [dict get $judged reaches]] { trunk_micron $value }] {, }] um beyond their pin shape, plus half their width"
lappend summary "  spacing is checked as the rule's, not measured between drawn shapes"
set kinds [dict get $judged stub_kinds]
lappend summary [format "  long stubs joining two or more pins of their net below met3 %d, from one pin %d" [dict get $kinds join] [dict get $kinds own]]
lappend summary "  [trunk_sink_spacing_line]"
set passed [expr {[dict size $nets] > 0 && $segment_count > 0 && ![llength $failures]}]
lappend summary "trunk_report: [expr {$passed ? "PASS" : "FAIL"}], [llength $failures] wrong nets or segments, listing $report_file"

set file [open $report_file w]
puts $file [join $summary "\n"]
puts $file ""
puts $file [format "%-36s %-5s %10s %10s %10s %10s %7s %9s %7s %7s %7s %-9s %-7s %s" net layer xmin ymin xmax ymax width length beyond rule_w rule_s verdict group pin]
puts $file [join [dict get $judged listing] "\n"]
if {[llength $failures]} {
  puts $file "\nWRONG"
  puts $file [join $failures "\n"]
}
close $file

puts [join $summary "\n"]
foreach failure [lrange $failures 0 9] { puts "FAIL $failure" }
if {[llength $failures] > 10} { puts "... [expr {[llength $failures] - 10}] more in $report_file" }
exit [expr {$passed ? 0 : 1}]
