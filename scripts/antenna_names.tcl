# Names the gates of the GDS antenna report (scripts/gds_antenna.drc) from the routed database: for each
# violation, the cell instance whose outline holds the gate's centre and, for a standard cell, the input pin
# whose pin shape lies nearest to it, with that pin's net. A gate inside an SRAM names the macro only.
#
#   CHECK_DB=6_final.odb ANTENNA_REPORT=gds_antenna.rpt openroad -no_init -exit scripts/antenna_names.tcl
#
# Writes ANTENNA_REPORT.named. Fails on a missing file, a line it does not parse, or a gate in no cell.
set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/settings.tcl
if {![info exists ::env(BUILD_DIR)]} { set ::env(BUILD_DIR) build/tcr }
source $root/flow/lib/kit.tcl
set db_file $::env(CHECK_DB)
set report_file $::env(ANTENNA_REPORT)
fail_if {![file readable $db_file]} "antenna_names: database '$db_file' missing"
fail_if {![file readable $report_file]} "antenna_names: report '$report_file' missing"

set file [open $report_file]
set lines [split [string trimright [read $file] "\n"] "\n"]
close $file
set last [lindex $lines end]
fail_if {![regexp {^gds antenna: (\d+) violations$} $last -> total]} "antenna_names: last line '$last' not understood"

read_db $db_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out {}
set named 0
foreach line [lrange $lines 0 end-1] {
  if {![regexp {^(\S+)\s+ratio\s+(\S+)\s+limit\s+(\S+)\s+gate\s+(\S+)\s+diff\s+(\S+)\s+at\s+(\S+)\s+(\S+)$} $line \
          -> layer ratio limit gate diff x y]} {
    fail_if 1 "antenna_names: line '$line' not understood"
  }
  set px [expr {round($x * $dbu)}]
  set py [expr {round($y * $dbu)}]
  set where {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {$px < [$box xMin] || $px > [$box xMax] || $py < [$box yMin] || $py > [$box yMax]} continue
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK"} {
      lappend where "[$inst getName] ([$master getName], inside the macro)"
      continue
    }
    set best {}
    set best_distance {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} continue
      set shape [$iterm getBBox]
      set dx [expr {max(0, max([$shape xMin] - $px, $px - [$shape xMax]))}]
      set dy [expr {max(0, max([$shape yMin] - $py, $py - [$shape yMax]))}]
      set distance [expr {hypot($dx, $dy)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best_distance $distance
        set best "[$inst getName]/[[$iterm getMTerm] getName] ([$master getName], net [[$iterm getNet] getName])"
      }
    }
    if {$best ne ""} { lappend where $best }
  }
  fail_if {![llength $where]} "antenna_names: the gate at $x $y lies in no cell"
  lappend out [format "%-5s ratio %s limit %s gate %s diff %s at %s %s: %s" $layer $ratio $limit $gate $diff $x $y [join $where "; "]]
  incr named
}
fail_if {$named != $total} "antenna_names: $named violations listed, the last line gives $total"
lappend out $last
set file [open $report_file.named w]
puts $file [join $out "\n"]
close $file
puts [join $out "\n"]
