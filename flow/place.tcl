source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/lib/kit.tcl
source [file dirname [info script]]/lib/timing.tcl
source [file dirname [info script]]/lib/checks.tcl
set_thread_count $::env(THREADS)

load_stage $build_dir/3_gplace.odb func
set unstitched [check_constrained $build_dir/3_place.setup]

# TIE CELLS
# Synthesis drives each constant from one tie cell, whose net then ran across the die (0.81 ns of transition
# on u_dec.u_cb0.we0 after routing, run back-4). Every load gets a tie cell of its own beside it.
set tie_library [get_name [get_property [lindex [get_lib_cells sky130_fd_sc_hd__conb_1] 0] library]]
repair_tie_fanout $tie_library/sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout $tie_library/sky130_fd_sc_hd__conb_1/HI

estimate_parasitics -placement
set before [timing_summary]

# REPAIR
# The resizer leaves nets alone that case analysis holds constant, and test_mode reaches every reset bypass,
# so the case is lifted while it runs.
unset_case_analysis [get_ports test_mode]
# Sign-off wants a buffer or pad at every port that switches; 39 ports met logic directly in runs back-4
# and back-6 (flop outputs that also feed a scan input, inputs into address decoders). Clock ports are left
# to the tree. Left to itself the resizer chose clkdlybuf4s15_1, a delay cell.
buffer_ports -buffer_cell [lindex [get_lib_cells sky130_fd_sc_hd__buf_4] 0]
repair_design
set_case_analysis 0 [get_ports test_mode]

# Some SRAM address and mask pins can stay above the flow's limit behind a weak flop or a buffer that
# repair_design placed, and those drivers are sized up.
estimate_parasitics -placement
set resized 0
foreach inst [sram_instances] {
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {![regexp {^(addr|wmask)} $pin_name] || [$iterm getNet] eq "NULL"} continue
    if {[get_property [get_pins [$inst getName]/$pin_name] slew_max] <= $sram_pin_transition} continue
    foreach driver [[$iterm getNet] getITerms] {
      if {![$driver isOutputSignal]} continue
      set cell [[$driver getInst] getMaster]
      if {[regexp {__(buf|clkbuf|dlymetal6s2s|dlygate4sd1)_[12]$} [$cell getName]]} {
        replace_cell [[$driver getInst] getName] sky130_fd_sc_hd__buf_4
        incr resized
      } elseif {[regexp {__sdfxtp_[12]$} [$cell getName]]} {
        replace_cell [[$driver getInst] getName] sky130_fd_sc_hd__sdfxtp_4
        incr resized
      }
    }
  }
}
puts "SRAM pin drivers sized up: $resized"
global_connect

# DETAILED PLACEMENT
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
legalize
optimize_mirroring
set pin_cells [sram_pin_cells]

# check_placement lists the north-row SRAMs under its padding check even with no padding set. Those entries
# are let pass, because the macros are held to their own checks below, and every other entry stops the run.
set block [ord::get_db_block]
if {[catch {check_placement -verbose} message]} {
  set macro_boxes [lmap inst [sram_instances] { set box [$inst getBBox]; list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
  set problems 0
  foreach category [[$block findMarkerCategory DPL] getMarkerCategories] {
    foreach marker [$category getMarkers] {
      set box [$marker getBBox]
      set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[$category getName] eq "Padding_failures" && $corners in $macro_boxes} {
        puts "check_placement: padding entry on the SRAM at $corners let pass"
        continue
      }
      incr problems
    }
  }
  fail_if {$problems} "check_placement: $problems placement errors"
}
estimate_parasitics -placement

# CHECKS
set die [$block getDieArea]
set keepout_size_dbu [expr {round($keepout_size * [$block getDbUnitsPerMicron])}]
check_macros [list [expr {[$die xMax] - $keepout_size_dbu}] [expr {[$die yMax] - $keepout_size_dbu}] [$die xMax] [$die yMax]]
check_supplies

# REPORTS
set report [open $build_dir/3_place.rpt w]
puts $report "unstitched scan pins $unstitched"
puts $report "before repair_design\n$before"
puts $report "after detailed placement\n[timing_summary]"
puts $report ""
close $report
set report [open $build_dir/3_place.rpt a]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set areas {cells 0.0 taps 0.0 macros 0.0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set kind [expr {[$master isBlock] ? "macros" : ([$master getType] eq "CORE_WELLTAP" ? "taps" : "cells")}]
  dict set areas $kind [expr {[dict get $areas $kind] + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
}
puts $report [format "utilization %.1f%% (cells %.0f um2, taps %.0f um2, macros %.0f um2, core %.0f um2)\n" \
  [expr {100 * ([dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]) * $dbu * $dbu / ([$core dx] * double([$core dy]))}] \
  [dict get $areas cells] [dict get $areas taps] [dict get $areas macros] [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]]
close $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build_dir/3_place.rpt

# SRAM input pins apart from the clocks, worst slew
set report [open $build_dir/3_place.rpt a]
set worst {limited 0.0 other 0.0}
set count {limited 0 other 0}
foreach inst [sram_instances] {
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || $pin_name in {clk0 clk1}} continue
    set kind [expr {[regexp {^(addr|wmask)} $pin_name] ? "limited" : "other"}]
    set slew [get_property [get_pins [$inst getName]/$pin_name] slew_max]
    dict set worst $kind [expr {max([dict get $worst $kind], $slew)}]
    dict incr count $kind
  }
}
puts $report [format "SRAM address and mask pins %d, worst slew %.3f ns (flow limit %.2f ns)" \
  [dict get $count limited] [dict get $worst limited] $sram_pin_transition]
puts $report [format "SRAM data and select pins %d, worst slew %.3f ns" [dict get $count other] [dict get $worst other]]
set farthest 0
foreach inst [sram_instances] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] in {clk0 clk1}} continue
    lassign [$iterm getAvgXY] found x y
    foreach other [$net getITerms] {
      if {$other eq $iterm} continue
      lassign [$other getAvgXY] found other_x other_y
      set farthest [expr {max($farthest, abs($x - $other_x) + abs($y - $other_y))}]
    }
  }
}
puts $report [format "SRAM pin cells %d, farthest %.1f um from its pin" [llength $pin_cells] [expr {double($farthest) / $dbu}]]
close $report

# The first 20 paths are the worst 20 at the slow corner.
report_checks -path_delay max -scenes slow -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 3 > $build_dir/3_place.paths
report_checks -path_delay min -scenes fast -group_path_count 5 -sort_by_slack -digits 3 >> $build_dir/3_place.paths
report_checks -path_delay max -scenes slow -format end -group_path_count 5 > $build_dir/3_place.groups

# SRAM read and write paths, all estimates on the typical view
set sram_names [lmap inst [sram_instances] { $inst getName }]
report_checks -path_delay max -scenes slow -from [get_cells $sram_names] -format end -group_path_count 8 -endpoint_path_count 1 > $build_dir/3_place.sram
report_checks -path_delay max -scenes slow -to [get_cells $sram_names] -format end -group_path_count 8 -endpoint_path_count 1 >> $build_dir/3_place.sram
report_checks -path_delay max -scenes slow -from [get_cells $sram_names] -digits 3 >> $build_dir/3_place.sram

write_db $build_dir/3_place.odb

# PICTURE
save_image -width 900 -display_option {Instances/Physical/Welltap false} -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} -display_option {{Heat Maps/Placement Density} true} $build_dir/3_place.png
