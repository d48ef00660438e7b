# Writes the wiring of one trunk net near one of its pins as text for scripts/tap_picture.py: the window,
# the cells in it, the net's pin shapes, wire segments and vias. CHECK_DB names the database (default the
# final one), TAP_PIN the pin (instance/terminal), PICTURE_DATA the output file; the window reaches
# TAP_REACH um (default 25) from the pin on every side.
set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/settings.tcl
if {![info exists ::env(BUILD_DIR)]} { set ::env(BUILD_DIR) build/tcr }
source $root/flow/lib/kit.tcl
source $root/flow/lib/checks.tcl
source $root/flow/lib/clock.tcl
set db_file [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/6_final.odb"}]
set reach [expr {[info exists ::env(TAP_REACH)] ? $::env(TAP_REACH) : 25}]
fail_if {![info exists ::env(TAP_PIN)] || ![info exists ::env(PICTURE_DATA)]} "tap_picture: TAP_PIN and PICTURE_DATA are needed"
read_db $db_file
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set inst [$block findInst [file dirname $::env(TAP_PIN)]]
set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [file tail $::env(TAP_PIN)]]}]
fail_if {$iterm eq "NULL"} "tap_picture: no pin $::env(TAP_PIN) in $db_file"
set net [$iterm getNet]
fail_if {$net eq "NULL" || [$net getWire] eq "NULL"} "tap_picture: $::env(TAP_PIN) has no routed net"
lassign [$iterm getAvgXY] found x y
set window [list [expr {$x / $dbu - $reach}] [expr {$y / $dbu - $reach}] [expr {$x / $dbu + $reach}] [expr {$y / $dbu + $reach}]]
lassign $window wx0 wy0 wx1 wy1
set out [open $::env(PICTURE_DATA) w]
puts $out "net [$net getName] [$block getName] $db_file"
puts $out [format "window %.3f %.3f %.3f %.3f" {*}$window]
proc inside {x0 y0 x1 y1} {
  global wx0 wy0 wx1 wy1
  expr {$x1 >= $wx0 && $x0 <= $wx1 && $y1 >= $wy0 && $y0 <= $wy1}
}

# CELLS AND PINS
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set coords [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / $dbu} }]
  if {[inside {*}$coords]} { puts $out [format "cell %.3f %.3f %.3f %.3f" {*}$coords] }
}
foreach pin [$net getITerms] {
  foreach shape [$pin getGeometries] {
    lassign $shape layer rect
    set coords [lmap value [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] { expr {$value / $dbu} }]
    if {[inside {*}$coords]} { puts $out [format "pin %.3f %.3f %.3f %.3f" {*}$coords] }
  }
}

# WIRING
set paths [odb::dbWirePathItr]
$paths begin [$net getWire]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set shapes 0
while {[$paths getNextPath $path]} {
  while {[$paths getNextShape $path_shape]} {
    set shape [$path_shape cget -shape]
    set coords [lmap value [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] { expr {$value / $dbu} }]
    if {![inside {*}$coords]} continue
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set name [expr {$via eq "NULL" ? [[$shape getVia] getName] : [$via getName]}]
      set bottom [expr {$via eq "NULL" ? [[[$shape getVia] getBottomLayer] getName] : [[$via getBottomLayer] getName]}]
      puts $out [format "via %s %.3f %.3f %.3f %.3f" $bottom {*}$coords]
    } else {
      puts $out [format "wire %s %.3f %.3f %.3f %.3f" [[$shape getTechLayer] getName] {*}$coords]
    }
    incr shapes
  }
}
close $out
fail_if {!$shapes} "tap_picture: no wiring of [$net getName] within $reach um of $::env(TAP_PIN)"
puts "tap_picture: $shapes shapes of [$net getName] written to $::env(PICTURE_DATA)"
