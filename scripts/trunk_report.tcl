set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/settings.tcl
if {![info exists ::env(BUILD_DIR)]} { set ::env(BUILD_DIR) build/tcr }
source $root/flow/lib/kit.tcl
source $root/flow/lib/clock.tcl
set db_file [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/6_final.odb"}]
set report_file [expr {[info exists ::env(TRUNK_REPORT)] ? $::env(TRUNK_REPORT) : "$build_dir/trunk_report.rpt"}]
fail_if {![file readable $db_file]} "trunk_report: database '$db_file' missing"
file mkdir [file dirname $report_file]

read_db $db_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set trunk_layers {met3 met4}
set stub_layers {li1 met1 met2}

# STUB RULE
# A segment below met3 is a pin stub when it touches a pin shape of its own net in plan view, directly or
# through another stub that does. From a pin, the access needs a via to met2 at most one met2 pitch away and
# a via to the trunk on the first met3 track that the trunk's own rule allows, one rule pitch (width plus
# spacing) further. A stub may therefore reach beyond its pin shape by the met2 pitch plus the rule's met3
# pitch, plus half its own width. A longer stub, or one that reaches no pin, is a wrong segment.
set met2_pitch [[$tech findLayer met2] getPitch]

proc micron {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}
}

# How far a box reaches out of another on any side
proc beyond {inner outer} {
  lassign $inner ix0 iy0 ix1 iy1
  lassign $outer ox0 oy0 ox1 oy1
  expr {max(0, $ox0 - $ix0, $oy0 - $iy0, $ix1 - $ox1, $iy1 - $oy1)}
}

# {name layer box} for every pin shape of cells and ports on a net
proc pin_shapes {net} {
  set shapes {}
  foreach iterm [$net getITerms] {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    foreach shape [$iterm getGeometries] {
      lassign $shape layer rect
      lappend shapes [list $name [$layer getName] [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]]
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [$bterm getName] [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
      }
    }
  }
  return $shapes
}

# NETS
set nets {}
foreach clock {clk_core clk_reg clk_sample} {
  dict for {name kind} [clock_tree_nets $clock] {
    if {$kind eq "trunk"} { dict set nets $name $clock }
  }
}

set listing {}
set failures {}
set segment_count 0
set totals {}
set verdict_counts {}
set reaches {}
dict for {name clock} $nets {
  set net [$block findNet $name]
  set rule [$net getNonDefaultRule]
  set rule_sizes {}
  foreach layer_name [concat $stub_layers $trunk_layers] {
    set layer [$tech findLayer $layer_name]
    set layer_rule [expr {$rule eq "NULL" ? "NULL" : [$rule getLayerRule $layer]}]
    if {$layer_rule eq "NULL"} {
      dict set rule_sizes $layer_name {- -}
    } else {
      dict set rule_sizes $layer_name [list [$layer_rule getWidth] [$layer_rule getSpacing]]
    }
  }
  set reach ""
  if {$rule eq "NULL"} {
    lappend failures "$name: no non-default rule"
  } else {
    foreach layer_name $trunk_layers {
      set layer [$tech findLayer $layer_name]
      lassign [dict get $rule_sizes $layer_name] rule_width rule_spacing
      if {$rule_width eq "-" || $rule_width < 2 * [$layer getWidth] || $rule_spacing < 2 * [$layer getSpacing]} {
        lappend failures "$name: rule [$rule getName] on $layer_name is not double width and spacing"
      }
    }
    lassign [dict get $rule_sizes met3] rule_width rule_spacing
    if {$rule_width ne "-"} {
      set reach [expr {$met2_pitch + $rule_width + $rule_spacing}]
      lappend reaches $reach
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    lappend failures "$name: no wires"
    continue
  }
  set segments [wire_segments $wire]
  if {![llength $segments]} {
    lappend failures "$name: no wire segments"
    continue
  }

  # Stubs take the pins they touch, then the pins of the stubs they touch.
  set pins [pin_shapes $net]
  set reached {}
  set index 0
  foreach segment $segments {
    set box [lrange $segment 1 4]
    set layer_name [lindex $segment 0]
    if {$layer_name in $stub_layers} {
      set level [[$tech findLayer $layer_name] getRoutingLevel]
      foreach pin $pins {
        lassign $pin pin_name pin_layer pin_box
        if {[[$tech findLayer $pin_layer] getRoutingLevel] <= $level && [overlaps $box $pin_box]} { dict lappend reached $index $pin }
      }
    }
    incr index
  }
  set changed 1
  while {$changed} {
    set changed 0
    set index 0
    foreach segment $segments {
      if {[lindex $segment 0] in $stub_layers && ![dict exists $reached $index]} {
        set other 0
        foreach neighbour $segments {
          if {[dict exists $reached $other] && [overlaps [lrange $segment 1 4] [lrange $neighbour 1 4]]} {
            dict set reached $index [dict get $reached $other]
            set changed 1
            break
          }
          incr other
        }
      }
      incr index
    }
  }

  # Segments
  set index 0
  foreach segment $segments {
    lassign $segment layer_name x0 y0 x1 y1
    set box [list $x0 $y0 $x1 $y1]
    set layer [$tech findLayer $layer_name]
    set width [expr {min($x1 - $x0, $y1 - $y0)}]
    set length [expr {max($x1 - $x0, $y1 - $y0)}]
    incr segment_count
    dict incr totals $layer_name,count
    dict incr totals $layer_name,length $length
    set pin_name -
    set outside -
    if {$layer_name in $trunk_layers} {
      set verdict [expr {$width >= 2 * [$layer getWidth] ? "trunk" : "narrow"}]
    } elseif {$layer_name ni $stub_layers} {
      set verdict layer
    } elseif {![dict exists $reached $index]} {
      set verdict "no_pin"
    } else {
      set outside ""
      foreach pin [dict get $reached $index] {
        lassign $pin name_of_pin pin_layer pin_box
        set distance [expr {[beyond $box $pin_box] - $width / 2}]
        if {$outside eq "" || $distance < $outside} {
          set outside $distance
          set pin_name $name_of_pin
        }
      }
      set verdict [expr {$reach ne "" && $outside <= $reach ? "stub" : "long_stub"}]
      set outside [micron $outside]
    }
    dict incr verdict_counts $verdict
    set rule_text {- -}
    if {[dict exists $rule_sizes $layer_name] && [lindex [dict get $rule_sizes $layer_name] 0] ne "-"} {
      set rule_text [lmap value [dict get $rule_sizes $layer_name] { micron $value }]
    }
    set line [format "%-36s %-5s %10s %10s %10s %10s %7s %9s %7s %7s %7s %-9s %s" $name $layer_name \
      [micron $x0] [micron $y0] [micron $x1] [micron $y1] [micron $width] [micron $length] $outside {*}$rule_text $verdict $pin_name]
    lappend listing $line
    if {$verdict ni {trunk stub}} { lappend failures $line }
    incr index
  }
}

# REPORT
set summary {}
set per_clock [lmap clock {clk_core clk_reg clk_sample} { format "%s %d" $clock [llength [lsearch -all -exact [dict values $nets] $clock]] }]
lappend summary [format "trunk_report: %d trunk nets (%s), %d segments, read from %s" [dict size $nets] [join $per_clock ", "] $segment_count $db_file]
foreach layer [$tech getLayers] {
  set layer_name [$layer getName]
  if {![dict exists $totals $layer_name,count]} continue
  lappend summary [format "  %-5s %6d segments %10.1f um" $layer_name [dict get $totals $layer_name,count] [expr {double([dict get $totals $layer_name,length]) / $dbu}]]
}
lappend summary [format "  verdicts: %s" [join [lmap {verdict count} $verdict_counts { format "%s %d" $verdict $count }] ", "]]
lappend summary "  stubs may reach [join [lmap value [lsort -unique -integer $reaches] { micron $value }] {, }] um beyond their pin shape, plus half their width"
lappend summary "  spacing is checked as the rule's, not measured between drawn shapes"
set passed [expr {[dict size $nets] > 0 && $segment_count > 0 && ![llength $failures]}]
lappend summary "trunk_report: [expr {$passed ? "PASS" : "FAIL"}], [llength $failures] wrong nets or segments, listing $report_file"

set file [open $report_file w]
puts $file [join $summary "\n"]
puts $file ""
puts $file [format "%-36s %-5s %10s %10s %10s %10s %7s %9s %7s %7s %7s %-9s %s" net layer xmin ymin xmax ymax width length beyond rule_w rule_s verdict pin]
puts $file [join $listing "\n"]
if {[llength $failures]} {
  puts $file "\nWRONG"
  puts $file [join $failures "\n"]
}
close $file

puts [join $summary "\n"]
foreach failure [lrange $failures 0 9] { puts "FAIL $failure" }
if {[llength $failures] > 10} { puts "... [expr {[llength $failures] - 10}] more in $report_file" }
exit [expr {$passed ? 0 : 1}]
