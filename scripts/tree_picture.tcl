# Writes the core clock tree of a database as text for scripts/tree_picture.py: the die, the macros and every
# net of the clk_core tree as lines from its driver to each load, with the driver's depth below the pin.
# CHECK_DB names the database (default the final one) and PICTURE_DATA the output file.
set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/settings.tcl
if {![info exists ::env(BUILD_DIR)]} { set ::env(BUILD_DIR) build/tcr }
source $root/flow/lib/kit.tcl
source $root/flow/lib/checks.tcl
source $root/flow/lib/clock.tcl
set db_file [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/6_final.odb"}]
read_db $db_file
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(PICTURE_DATA) w]
set die [$block getDieArea]
puts $out [format "die %.1f %.1f" [expr {[$die dx] / $dbu}] [expr {[$die dy] / $dbu}]]
foreach inst [sram_instances] {
  set box [$inst getBBox]
  puts $out [format "macro %.1f %.1f %.1f %.1f" [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}
proc centre_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}
set queue [list [list [[$block findBTerm clk_core] getNet] 0]]
set edges 0
while {[llength $queue]} {
  set queue [lassign $queue item]
  lassign $item net depth
  set driver ""
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
  if {$driver eq ""} {
    set box [lindex [[lindex [[$block findBTerm clk_core] getBPins] 0] getBoxes] 0]
    set from [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {[$box yMin] / $dbu}]]
  } else {
    set from [centre_of $driver]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set clock_cell [regexp {__(clk)?(buf|inv|dlybuf)|__s?dlclkp_} [[$inst getMaster] getName]]
    puts $out [format "edge %d %d %.1f %.1f %.1f %.1f" $depth $clock_cell {*}$from {*}[centre_of $inst]]
    incr edges
    if {$clock_cell} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [list [$output getNet] [expr {$depth + 1}]] }
      }
    }
  }
}
close $out
fail_if {$edges < 1000} "tree_picture: only $edges edges in the clk_core tree"
puts "tree_picture: $edges edges written to $::env(PICTURE_DATA)"
