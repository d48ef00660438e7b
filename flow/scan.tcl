source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/lib/kit.tcl
source [file dirname [info script]]/lib/timing.tcl
source [file dirname [info script]]/lib/checks.tcl
source [file dirname [info script]]/lib/scan.tcl
source [file dirname [info script]]/lib/layout.tcl
set_thread_count $::env(THREADS)

# SCAN SETTINGS
# Chains per clock domain, numbered in this order from scan_in[0], as the SDCs time them.
set scan_chains {clk_core 6 clk_reg 1 clk_sample 1}
set scan_band 10.88                 ;# 4 rows

load_stage $build_dir/3_place.odb func
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# DOMAINS
set domains {}
foreach inst [$block getInsts] {
  if {![string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} continue
  fail_if {[string match *sdfbbn* [[$inst getMaster] getName]]} "[$inst getName] is clocked on the falling edge and needs a lockup latch"
  set clock [clock_source [$inst findITerm CLK]]
  fail_if {$clock eq ""} "[$inst getName]: clock pin traces to no clock port"
  dict lappend domains $clock $inst
}
fail_if {[lsort [dict keys $domains]] ne [lsort [dict keys $scan_chains]]} "flop domains [dict keys $domains] differ from the chain plan"

# CHAINS
# Each domain's flops are cut into vertical strips of equal count, one a chain. A chain runs up the west
# half of its strip and down the east half, band by band, so it starts and ends near the south edge pins.
set chains {}
dict for {clock count} $scan_chains {
  set flops [dict get $domains $clock]
  set sorted [lsort -real -command {apply {{a b} { expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]} }}} $flops]
  set size [expr {double([llength $sorted]) / $count}]
  for {set i 0} {$i < $count} {incr i} {
    set strip [lrange $sorted [expr {round($i * $size)}] [expr {round(($i + 1) * $size) - 1}]]
    lappend chains [list $clock [end_off_synchronizer [snake_order $strip [expr {round($scan_band * $dbu)}]]]]
  }
}

# STITCHING
# The chain's own domain clocks every flop, so no lockup latch is needed between them. The last flop drives
# its scan output through a buffer, after the tie cell that held the port low is removed. A flop that drives an
# SRAM pin passes the chain on through a buffer of its own.
set index 0
set enables {}
set report_lines {}
set ::scan_tap_count 0
foreach chain $chains {
  lassign $chain clock flops
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach inst $flops {
    dict lappend enables $clock [$inst findITerm SCE]
    connect_pin $inst SCD $previous
    set previous [scan_tap $inst [output_net $inst]]
  }
  drive_port "scan_out\[$index\]" $previous [lindex $flops end]
  lappend report_lines [format "chain %d  %-10s %5d flops  first %s  last %s" $index $clock [llength $flops] \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
  incr index
}
fail_if {$index != 8} "built $index chains"

# SCAN ENABLE
# The enable reaches every flop through a tree of buffers over tiles of 100, 500 and 1,500 um. Left to the
# resizer, it becomes a chain of fifty buffers. The sample-domain flops lie by the west edge, far from the
# pin, and are held to the core period by the crossing bound, so they get a branch of their own.
set scan_enable [[$block findBTerm scan_en] getNet]
set sample_leaves [buffer_tiles $scan_enable [dict get $enables clk_sample] 100 sky130_fd_sc_hd__buf_4 scan_enable_sample_leaf]
buffer_tiles $scan_enable $sample_leaves 1500 sky130_fd_sc_hd__buf_16 scan_enable_sample_root
set other_enables [concat [dict get $enables clk_core] [dict get $enables clk_reg]]
set leaves [buffer_tiles $scan_enable $other_enables 100 sky130_fd_sc_hd__buf_4 scan_enable_leaf]
set branches [buffer_tiles $scan_enable $leaves 500 sky130_fd_sc_hd__buf_8 scan_enable_branch]
buffer_tiles $scan_enable $branches 1500 sky130_fd_sc_hd__buf_16 scan_enable_root

# Every scan pin is now driven.
set open 0
foreach inst [$block getInsts] {
  if {![string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} continue
  foreach pin {SCD SCE} { if {[[$inst findITerm $pin] getNet] eq "NULL"} { incr open } }
}
fail_if {$open} "$open scan pins still open"

# REPAIR
# The resizer leaves test_mode's nets alone
# under case analysis, so the case is lifted while it runs.
estimate_parasitics -placement
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports test_mode]
global_connect

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
legalize
check_placement_but_srams
estimate_parasitics -placement
check_constrained $build_dir/4_scan.setup

# REPORT
set report [open $build_dir/4_scan.rpt w]
puts $report [join $report_lines "\n"]
puts $report "SRAM pin flops passing the chain on through a buffer: $::scan_tap_count"
puts $report [timing_summary]
close $report
write_db $build_dir/4_scan.odb
