set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/settings.tcl
if {![info exists ::env(BUILD_DIR)]} { set ::env(BUILD_DIR) build/tcr }
source $root/flow/lib/kit.tcl
source $root/flow/lib/timing.tcl

# INPUTS
# The slow session runs setup with and without aging, then starts a session of its own for hold at the fast
# corner, because OpenSTA puts every derate and generated-clock latency on all the corners it holds.
set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "slow"}]
set db_file [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/6_final.odb"}]
set report_file [expr {[info exists ::env(DERATED_REPORT)] ? $::env(DERATED_REPORT) : "$build_dir/derated_slack.rpt"}]
set spef_variable [dict get {slow CHECK_SPEF fast CHECK_SPEF_FAST} $corner]
set spef_file [expr {[info exists ::env($spef_variable)] ? $::env($spef_variable) : ""}]
set lib [dict get {slow ss_100C_1v60 fast ff_n40C_1v95} $corner]
set inputs [list $db_file $spef_file $cell_dir/lib/sky130_fd_sc_hd__$lib.lib]
foreach master $sram_masters { lappend inputs $views_dir/$master.lib }
foreach input $inputs {
  fail_if {$input eq "" || ![file readable $input]} "derated_slack: input '$input' missing ($spef_variable for the parasitics)"
}
file mkdir [file dirname $report_file]

# SESSION
# The SPEF is read ahead of the SDC, so that the port budgets count from a register chosen on extracted
# clock latencies.
read_db $db_file
read_liberty $cell_dir/lib/sky130_fd_sc_hd__$lib.lib
foreach master $sram_masters { read_liberty $views_dir/$master.lib }
read_spef $spef_file
set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_CORNER) $lib
set ::env(SIGNOFF_ROLE) $corner
set ::clock_tree_built 1
read_constraints $root/flow/constraints/func.sdc

# PATH GROUPS
# Groups are set by start and end objects. A path that matches two of them, such as scan enable to a clock
# gate, is reported in both. Scan enable crosses into every domain from its port and stays in the scan group.
set srams [get_cells -filter "ref_name =~ sky130_sram_*" *]
fail_if {[llength $srams] != [llength [sram_instances]]} "derated_slack: [llength $srams] of [llength [sram_instances]] SRAMs found"
proc registers {clocks} {
  global srams
  set found {}
  foreach cell [all_registers -cells -clock $clocks] {
    if {[lsearch -exact $srams $cell] < 0} { lappend found $cell }
  }
  return $found
}
set synchronous [registers {clk_core clk_reg}]
set sampled [registers clk_sample]
set both {}
foreach cell $sampled {
  if {[lsearch -exact $synchronous $cell] >= 0} { lappend both [get_full_name $cell] }
}
fail_if {[llength $both]} "derated_slack: registers on clk_sample and a synchronous clock: [lrange $both 0 4]"

# Clock gates are no registers to OpenSTA, so their enable checks get a group of their own.
set gates [get_cells -filter "ref_name =~ *dlclkp*" *]
set gate_count [llength [lsearch -all [lmap inst [[ord::get_db_block] getInsts] { [$inst getMaster] getName }] *dlclkp*]]
fail_if {[llength $gates] != $gate_count} "derated_slack: [llength $gates] of $gate_count clock gates found"

set samples [get_ports {smp_data[*] smp_valid}]
set bus_inputs [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set bus_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}]
set interrupts [get_ports {irq_lock irq_frame}]
set stream [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser*}]
set tready [get_ports m_axis_tready]
set resets [get_ports {core_rst_n reg_rst_n sample_rst_n}]
set scan_inputs [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

set groups {
  reg_to_reg  {{-from synchronous -to synchronous} {-from sampled -to sampled}}
  sram_read   {{-from srams}}
  sram_write  {{-to srams}}
  clock_gate  {{-to gates}}
  crossing    {{-from sampled -to synchronous} {-from synchronous -to sampled}}
  sample_in   {{-from samples}}
  axil_in     {{-from bus_inputs}}
  axil_out    {{-to bus_outputs}}
  irq_out     {{-to interrupts}}
  stream_out  {{-to stream}}
  tready_in   {{-from tready}}
  reset_in    {{-from resets}}
  scan        {{-from scan_inputs} {-to scan_outputs}}
}
dict for {group entries} $groups {
  foreach entry $entries {
    set arguments {}
    foreach {option variable} $entry { lappend arguments $option [set $variable] }
    group_path -name $group {*}$arguments
  }
}

# Crossings and reset inputs have a false hold path, and the SRAM timing view is typical only.
set no_hold {crossing reset_in}
set estimates {sram_read sram_write}

proc slack_of {path_end} {
  set slack [get_property $path_end slack]
  fail_if {![string is double -strict $slack]} "derated_slack: slack '$slack' of [get_full_name [get_property $path_end endpoint]] can't be read"
  return $slack
}

# {wns tns failing endpoints} of a group, or an empty list when it has no paths
proc group_figures {group side} {
  set ends [find_timing_paths -path_delay $side -path_group [list $group] -group_path_count 1000000 -endpoint_path_count 1]
  if {![llength $ends]} { return {} }
  set wns [slack_of [lindex $ends 0]]
  set tns 0.0
  set failing 0
  foreach path_end $ends {
    set slack [slack_of $path_end]
    set wns [expr {min($wns, $slack)}]
    if {$slack < 0} {
      set tns [expr {$tns + $slack}]
      incr failing
    }
  }
  return [list $wns $tns $failing [llength $ends]]
}

# Every path must fall in a group of its own, so the clock and default groups must be empty.
proc ungrouped {side} {
  global groups
  set found {}
  foreach group [sta::path_group_names] {
    if {[dict exists $groups $group]} continue
    set values [group_figures $group $side]
    if {[llength $values]} { dict set found $group $values }
  }
  return $found
}

proc write_paths {file_name title side others} {
  global groups
  set file [open $file_name w]
  puts $file "\n[string toupper $title]"
  close $file
  foreach group [concat [dict keys $groups] [dict keys $others]] {
    set file [open $file_name a]
    puts $file "\n$title, group $group, five worst"
    close $file
    report_checks -path_delay $side -path_group [list $group] -group_path_count 5 -format full -fields {slew cap fanout} -digits 3 >> $file_name
  }
}

# FAST CORNER, HOLD
if {$corner eq "fast"} {
  set hold {}
  dict for {group entries} $groups { dict set hold $group [group_figures $group min] }
  dict set hold "" [ungrouped min]
  write_paths $report_file.paths "hold at ff_n40C_1v95" min [dict get $hold ""]
  set file [open $report_file w]
  puts $file $hold
  close $file
  exit 0
}

# SLOW CORNER, SETUP AT END OF LIFE
set aged {}
dict for {group entries} $groups { dict set aged $group [group_figures $group max] }
set aged_other [ungrouped max]
set aged_worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
write_paths $report_file.aged "setup at ss_100C_1v60, with 8% aging" max $aged_other

# SLOW CORNER, SETUP WITHOUT AGING
# The SDC's late cell derates are 1.05 and 1.10 (SRAMs), times the aging factor at the slow corner. They are
# set again to the OCV figures alone, so these two lines must follow the SDC.
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */sky130_sram_*]
set fresh {}
dict for {group entries} $groups { dict set fresh $group [group_figures $group max] }
set fresh_other [ungrouped max]
write_paths $report_file.fresh "setup at ss_100C_1v60, without aging" max $fresh_other

# FAST CORNER SESSION
set openroad [lindex [auto_execok openroad] 0]
fail_if {$openroad eq ""} "derated_slack: no openroad on the path for the fast corner"
set hold_report $report_file.hold
file delete $hold_report $hold_report.paths
set hold_failed [catch {
  exec env CHECK_CORNER=fast DERATED_REPORT=$hold_report $openroad -no_init -exit -threads [thread_count] \
    -log $hold_report.log [info script] > /dev/null 2>@ stderr
} message]
if {$hold_failed} { puts "derated_slack: fast corner session: $message" }
set hold {}
if {[file readable $hold_report]} {
  set file [open $hold_report]
  set hold [string trim [read $file]]
  close $file
  file delete $hold_report
}
if {[catch {dict size $hold}] || ![dict exists $hold ""]} {
  puts "FAIL hold session gave no figures, see $hold_report.log"
  set hold {}
  set hold_failed 1
}

# SUMMARY
proc figure {values index} {
  if {![llength $values]} { return "-" }
  return [format %.3f [lindex $values $index]]
}
set failures $hold_failed
set lines {}
lappend lines [format "%-12s %28s  %28s  %28s" "" "setup, aged (ss, 8% aging)" "setup, fresh (ss)" "hold (ff)"]
lappend lines [format "%-12s %8s %10s %8s  %8s %10s %8s  %8s %10s %8s  %s" group WNS TNS endpoints WNS TNS endpoints WNS TNS endpoints note]
set verdicts {}
dict for {group entries} $groups {
  set setup_aged [dict get $aged $group]
  set setup_fresh [dict get $fresh $group]
  set hold_values [expr {[dict exists $hold $group] ? [dict get $hold $group] : {}}]
  set note [expr {$group in $estimates ? "estimate" : ""}]
  lappend lines [format "%-12s %8s %10s %8s  %8s %10s %8s  %8s %10s %8s  %s" $group \
    [figure $setup_aged 0] [figure $setup_aged 1] [expr {[llength $setup_aged] ? [lindex $setup_aged 3] : 0}] \
    [figure $setup_fresh 0] [figure $setup_fresh 1] [expr {[llength $setup_fresh] ? [lindex $setup_fresh 3] : 0}] \
    [figure $hold_values 0] [figure $hold_values 1] [expr {[llength $hold_values] ? [lindex $hold_values 3] : 0}] $note]
  set problems {}
  if {![llength $setup_aged] || ![llength $setup_fresh]} { lappend problems "no setup paths" }
  if {[llength $setup_aged] && [lindex $setup_aged 0] < 0} { lappend problems "aged setup slack negative" }
  if {[llength $setup_fresh] && [lindex $setup_fresh 0] < 0} { lappend problems "setup slack negative" }
  if {$group ni $no_hold && ![llength $hold_values]} { lappend problems "no hold paths" }
  if {[llength $hold_values] && [lindex $hold_values 0] < 0} { lappend problems "hold slack negative" }
  set detail [format "setup %s ns aged, %s ns fresh, hold %s ns" [figure $setup_aged 0] [figure $setup_fresh 0] [figure $hold_values 0]]
  if {$note ne ""} { append detail " ($note)" }
  if {[llength $problems]} {
    incr failures
    lappend verdicts [format "FAIL %-12s %s: %s" $group $detail [join $problems ", "]]
  } else {
    lappend verdicts [format "PASS %-12s %s" $group $detail]
  }
}

# Ungrouped paths are listed and fail the report.
foreach {label other} [list "setup aged" $aged_other "setup fresh" $fresh_other "hold" [expr {[dict exists $hold ""] ? [dict get $hold ""] : {}}]] {
  dict for {group values} $other {
    incr failures
    lappend verdicts [format "FAIL %-12s %s: %d endpoints outside the groups above, WNS %.3f ns" $group $label [lindex $values 3] [lindex $values 0]]
  }
}

# Aging must cost slack on the register paths, or the derate was not set again.
set cost [expr {[lindex [dict get $fresh reg_to_reg] 0] - [lindex [dict get $aged reg_to_reg] 0]}]
lappend lines "" [format "Aging costs %.3f ns of register-to-register setup slack." $cost]
if {$cost <= 0} {
  incr failures
  lappend verdicts "FAIL aging         the derate without aging changed no register path"
}
set fresh_worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
lappend lines [format "Worst setup slack of the whole design %.3f ns aged, %.3f ns fresh." $aged_worst $fresh_worst]

# REPORT
set file [open $report_file w]
puts $file "Derated timing of $db_file in the functional mode, on $spef_file (ss) and [expr {[info exists ::env(CHECK_SPEF_FAST)] ? $::env(CHECK_SPEF_FAST) : "no fast SPEF"}] (ff)."
puts $file "SRAM groups are estimates, because the SRAM timing view is typical only.\n"
puts $file [join [concat $lines [list ""] $verdicts] "\n"]
foreach part [list $report_file.aged $report_file.fresh $hold_report.paths] {
  if {![file readable $part]} continue
  set source [open $part]
  puts -nonewline $file [read $source]
  close $source
  file delete $part
}
close $file

puts [join $lines "\n"]
puts [join $verdicts "\n"]
puts "derated_slack: [expr {$failures ? "FAIL" : "PASS"}], $failures failed, report $report_file"
exit [expr {$failures ? 1 : 0}]
