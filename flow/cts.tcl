source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/lib/kit.tcl
source [file dirname [info script]]/lib/timing.tcl
source [file dirname [info script]]/lib/checks.tcl
source [file dirname [info script]]/lib/layout.tcl
source [file dirname [info script]]/lib/clock.tcl
set_thread_count $::env(THREADS)

load_stage $build_dir/4_scan.odb func
set block [ord::get_db_block]

# STRIPS BEHIND THE MACROS
# The rows between each SRAM and the die edge lead nowhere but round the macro. Buffers that the resizer
# legalizes there pull their wires straight across the SRAM, where global routing has no capacity, so those
# rows are cut back to the channels, their taps removed and their cells moved out before the tree is built.
# The band of rows next to the macro that holds its pin cells is kept, one row beyond the farthest of them:
# cut with the rest in run back-3, it sent the port-1 read-data gates up to 300 um away from their pins.
set core [$block getCoreArea]
set row_height [expr {round(2.72 * [$block getDbUnitsPerMicron])}]
set pin_cells [sram_pin_cells]
set strips {}
set bands {}
foreach inst [sram_instances] {
  set box [$inst getBBox]
  set south [expr {[$box yMin] - [$core yMin] < [$core yMax] - [$box yMax]}]
  set band $row_height
  foreach cell $pin_cells {
    set cell_box [$cell getBBox]
    if {[$cell_box xMax] <= [$box xMin] || [$cell_box xMin] >= [$box xMax]} continue
    if {$south && [$cell_box yMax] <= [$box yMin]} {
      set band [expr {max($band, [$box yMin] - [$cell_box yMin] + $row_height)}]
    } elseif {!$south && [$cell_box yMin] >= [$box yMax]} {
      set band [expr {max($band, [$cell_box yMax] - [$box yMax] + $row_height)}]
    }
  }
  lappend bands [format "%s %.1f" [$inst getName] [expr {double($band) / [$block getDbUnitsPerMicron]}]]
  if {$south} {
    lappend strips [list [$box xMin] [$core yMin] [$box xMax] [expr {[$box yMin] - $band}]]
  } else {
    lappend strips [list [$box xMin] [expr {[$box yMax] + $band}] [$box xMax] [$core yMax]]
  }
}
puts "rows kept behind each SRAM for its pin cells (um): [join $bands {, }]"
foreach strip $strips {
  lassign $strip x0 y0 x1 y1
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $y0 || [$box yMax] > $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} continue
    set site [$row getSite]
    set name [$row getName]
    set spacing [$row getSpacing]
    lassign [$row getOrigin] row_x row_y
    set orient [$row getOrient]
    set row_end [$box xMax]
    odb::dbRow_destroy $row
    set left [expr {($x0 - $row_x) / $spacing}]
    if {$left > 0} { odb::dbRow_create $block ${name}_west $site $row_x $row_y $orient HORIZONTAL $left $spacing }
    set start [expr {$row_x + (($x1 - $row_x + $spacing - 1) / $spacing) * $spacing}]
    set right [expr {($row_end - $start) / $spacing}]
    if {$right > 0} { odb::dbRow_create $block ${name}_east $site $start $row_y $orient HORIZONTAL $right $spacing }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} continue
    set box [$inst getBBox]
    if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} { odb::dbInst_destroy $inst }
  }
}
legalize -max_displacement {1200 100}
check_placement_but_srams
estimate_parasitics -placement

# SRAM CLOCK PINS
# The tree builder puts macros on a tree of their own and clocks them early. Their clock pins are taken off
# before the tree is built and hung on the core tree afterwards.
set sram_pins {}
foreach inst [sram_instances] {
  foreach pin {clk0 clk1} {
    set iterm [$inst findITerm $pin]
    lappend sram_pins $iterm [[$iterm getNet] getName]
    $iterm disconnect
  }
}

# CORE TRUNK
# The stock builder reached 5.07 ns of insertion here, 1.3 ns of it in delay buffers that matched the
# registers on the root net to the gated branches. The core clock gets a trunk of its own instead: a buffer at
# the pin, then inverters at the sinks' middle, at each half and at each of four columns of equal sink count,
# and a tap for each of three rows in a column. An inverter stage is 0.2 to 0.3 ns against 0.4 to 0.5 ns for
# clkbuf_16 here, and the four inverter levels keep the polarity. Registers go to the tap of their column and
# row. Clock gates go to taps of their own, fed by a second inverter in each column, so that the builder
# neither builds a tree in front of them nor delays the registers to match them. A gate with more than 140
# registers needs a level more below it, so it hangs on its half's net, two inverters earlier. The builder
# then makes only the local trees below the taps and the gates.
set trunk_columns 4
set trunk_rows 3
set pin_cell sky130_fd_sc_hd__clkbuf_16
set large_gate 140                  ;# registers behind a gate that hangs on the half net
set trunk_cell sky130_fd_sc_hd__clkinv_16

proc place_clock_buffer {name master x y input_net} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input_net
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  foreach iterm [$buffer getITerms] {
    if {[$iterm isOutputSignal]} { $iterm connect $net }
  }
  return $net
}

proc mean_location {iterms} {
  set xs 0.0
  set ys 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set xs [expr {$xs + $x}]
    set ys [expr {$ys + $y}]
  }
  return [list [expr {$xs / [llength $iterms]}] [expr {$ys / [llength $iterms]}]]
}

set port_net [[$block findBTerm clk_core] getNet]
set core_sinks {}
foreach iterm [$port_net getITerms] {
  fail_if {[$iterm isOutputSignal]} "clk_core is driven by [[$iterm getInst] getName]"
  lappend core_sinks $iterm
}
set by_x [lsort -real -command {apply {{a b} {
  expr {[lindex [$a getAvgXY] 1] - [lindex [$b getAvgXY] 1]}
}}} $core_sinks]

set dbu [$block getDbUnitsPerMicron]
set port_box [lindex [[lindex [[$block findBTerm clk_core] getBPins] 0] getBoxes] 0]
set pin_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set pin_y [expr {[$port_box yMax] + 5 * $dbu}]
set pin_net [place_clock_buffer clk_core_pin $pin_cell $pin_x $pin_y $port_net]
lassign [mean_location $core_sinks] middle_x middle_y
set middle_net [place_clock_buffer clk_core_trunk $trunk_cell $middle_x $middle_y $pin_net]

set taps {}
set column_size [expr {double([llength $by_x]) / $trunk_columns}]
for {set column 0} {$column < $trunk_columns} {incr column} {
  set members [lrange $by_x [expr {round($column * $column_size)}] [expr {round(($column + 1) * $column_size) - 1}]]
  lassign [mean_location $members] column_x column_y
  set half [expr {$column * 2 / $trunk_columns}]
  if {![info exists half_nets($half)]} {
    set half_members [lrange $by_x [expr {round($half * [llength $by_x] / 2.0)}] [expr {round(($half + 1) * [llength $by_x] / 2.0) - 1}]]
    lassign [mean_location $half_members] half_x half_y
    set half_nets($half) [place_clock_buffer clk_core_half_$half $trunk_cell $half_x $middle_y $middle_net]
  }
  set column_net [place_clock_buffer clk_core_column_$column $trunk_cell $column_x $middle_y $half_nets($half)]
  set by_y [lsort -real -command {apply {{a b} {
    expr {[lindex [$a getAvgXY] 2] - [lindex [$b getAvgXY] 2]}
  }}} $members]
  set row_size [expr {double([llength $by_y]) / $trunk_rows}]
  for {set row 0} {$row < $trunk_rows} {incr row} {
    set group [lrange $by_y [expr {round($row * $row_size)}] [expr {round(($row + 1) * $row_size) - 1}]]
    lassign [mean_location $group] tap_x tap_y
    set gates {}
    set registers {}
    foreach iterm $group {
      set inst [$iterm getInst]
      if {![regexp {__s?dlclkp_} [[$inst getMaster] getName]]} {
        lappend registers $iterm
      } elseif {[llength [[[$inst findITerm GCLK] getNet] getITerms]] > $large_gate} {
        $iterm disconnect
        $iterm connect $half_nets($half)
      } else {
        lappend gates $iterm
      }
    }
    if {[llength $registers]} {
      set tap_net [place_clock_buffer clk_core_tap_${column}_$row $trunk_cell $column_x $tap_y $column_net]
      foreach iterm $registers {
        $iterm disconnect
        $iterm connect $tap_net
      }
      lappend taps [$tap_net getName]
    }
    if {[llength $gates]} {
      if {![info exists gate_column_nets($column)]} {
        set gate_column_nets($column) [place_clock_buffer clk_core_column_gates_$column $trunk_cell $column_x $middle_y $half_nets($half)]
      }
      lassign [mean_location $gates] gate_x gate_y
      set gate_net [place_clock_buffer clk_core_gates_${column}_$row $trunk_cell $gate_x $gate_y $gate_column_nets($column)]
      foreach iterm $gates {
        $iterm disconnect
        $iterm connect $gate_net
      }
    }
  }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
legalize -max_displacement {400 40}

# SAMPLE CLOCK
# The sample registers stand in two groups, the input FIFO by the west edge and the drop counter by the
# register interface on the east edge. Given both on one net, the tree builder put leaf buffers 500 um from
# their registers (550 ps of clock transition at the typical corner, run back-3). Each half of the die gets a
# leaf net of its own instead, the east one fed by repeaters every 600 um, and the builder works below them.
set sample_net [[$block findBTerm clk_sample] getNet]
set die [$block getDieArea]
set die_middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
set sample_groups {west {} east {}}
foreach iterm [$sample_net getITerms] {
  fail_if {[$iterm isOutputSignal]} "clk_sample is driven by [[$iterm getInst] getName]"
  dict lappend sample_groups [expr {[lindex [$iterm getAvgXY] 1] < $die_middle_x ? "west" : "east"}] $iterm
}
set sample_leaf_nets {}
set sample_repeaters 0
foreach side {west east} {
  set sinks [dict get $sample_groups $side]
  if {![llength $sinks]} continue
  lassign [mean_location $sinks] leaf_x($side) leaf_y($side)
  set input_net $sample_net
  if {$side eq "east" && [info exists leaf_x(west)]} {
    # along the band at the west group's height, then down or up the east channel
    set spacing [expr {600 * $dbu}]
    set legs [list [list $leaf_x(west) $leaf_y(west) $leaf_x(east) $leaf_y(west)] \
      [list $leaf_x(east) $leaf_y(west) $leaf_x(east) $leaf_y(east)]]
    set travelled 0.0
    set next $spacing
    foreach leg $legs {
      lassign $leg x0 y0 x1 y1
      set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      while {$next < $travelled + $length - $spacing / 3} {
        set fraction [expr {($next - $travelled) / double($length)}]
        set input_net [place_clock_buffer clk_sample_repeater_$sample_repeaters sky130_fd_sc_hd__clkbuf_16 \
          [expr {$x0 + $fraction * ($x1 - $x0)}] [expr {$y0 + $fraction * ($y1 - $y0)}] $input_net]
        incr sample_repeaters
        set next [expr {$next + $spacing}]
      }
      set travelled [expr {$travelled + $length}]
    }
  }
  set leaf_net [place_clock_buffer clk_sample_$side sky130_fd_sc_hd__clkbuf_16 $leaf_x($side) $leaf_y($side) $input_net]
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $leaf_net
  }
  lappend sample_leaf_nets [$leaf_net getName]
}
puts "clk_sample: [llength [dict get $sample_groups west]] sinks west, [llength [dict get $sample_groups east]] east, $sample_repeaters repeaters"

# LOCAL TREES
# Given a list of nets, the builder makes trees for those only, so the gated nets of every clock and the
# ports of the other two clocks are listed with the taps.
set tree_nets $taps
foreach clock {clk_core clk_reg clk_sample} {
  set port_net [[$block findBTerm $clock] getNet]
  if {$clock eq "clk_reg"} { lappend tree_nets [$port_net getName] }
  if {$clock eq "clk_sample"} { lappend tree_nets {*}$sample_leaf_nets }
  dict for {name kind} [clock_tree_nets $clock] {
    set net [$block findNet $name]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [regexp {__s?dlclkp_} [[[$iterm getInst] getMaster] getName]]} { lappend tree_nets $name }
    }
  }
}
set tree_nets [lsort -unique $tree_nets]
puts "clock trees built below [llength $tree_nets] nets"
clock_tree_synthesis -clk_nets [join $tree_nets " "] -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -sink_clustering_enable -apply_ndr none -repair_clock_nets -dont_use_dummy_load
set_propagated_clock [all_clocks]

# The sample clock's root sits among the FIFO registers by the west edge, and the wire from its pin reached
# 1.75 ns of transition. A large buffer goes in right at the pin.
set port [$block findBTerm clk_sample]
lassign [[lindex [$port getBPins] 0] getBoxes] box
insert_buffer -net [[$port getNet] getName] -buffer_cell sky130_fd_sc_hd__clkbuf_16 -buffer_name clk_sample_pin \
  -location [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {[$box yMax] / 1000.0 + 5}]]
estimate_parasitics -placement

# The builder puts a root buffer right behind each tap, where the tap's inverter can drive the first level
# itself. Removing them takes about 0.3 ns off every register below a tap.
set roots {}
foreach name $taps {
  set loads {}
  foreach iterm [[$block findNet $name] getITerms] {
    if {![$iterm isOutputSignal]} { lappend loads $iterm }
  }
  if {[llength $loads] != 1} continue
  set inst [[lindex $loads 0] getInst]
  if {[regexp {__clkbuf_} [[$inst getMaster] getName]]} { lappend roots [$inst getName] }
}
fail_if {[llength $roots] != [llength $taps]} "found [llength $roots] root buffers below [llength $taps] taps"
remove_buffers {*}$roots
estimate_parasitics -placement

# Each SRAM clock pin gets a buffer of its own beside it, driven from the net above the core tree's leaf
# buffer nearest to the pin, so the macro is clocked with the registers of that leaf. Only leaves that no
# clock gate feeds are taken: run back-2 hung CB1 on the loop's gated clock, which equivalence found.
set ungated {}
set queue [list [[$block findBTerm clk_core] getNet]]
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {[dict exists $ungated [$net getName]]} continue
  dict set ungated [$net getName] 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {__(clk)?(buf|inv)} [[$inst getMaster] getName]]} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
    }
  }
}
set leaf_buffers {}
dict for {name kind} [clock_tree_nets clk_core] {
  if {$kind ne "leaf"} continue
  set net [$block findNet $name]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {__clkbuf_} [[$inst getMaster] getName]]} continue
    if {[dict exists $ungated [[[$inst findITerm A] getNet] getName]]} { lappend leaf_buffers $inst }
  }
}
fail_if {![llength $leaf_buffers]} "clk_core has no leaf buffers"
foreach {iterm original} $sram_pins {
  fail_if {$original ne [[[$block findBTerm clk_core] getNet] getName]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] was on $original, not clk_core"
  lassign [$iterm getAvgXY] found x y
  set nearest ""
  set best 1e30
  foreach inst $leaf_buffers {
    lassign [$inst getLocation] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$distance < $best} { set best $distance; set nearest $inst }
  }
  regsub -all {[^A-Za-z0-9]+} "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]" _ name
  set buffer [odb::dbInst_create $block [$nearest getMaster] clock_$name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clock_${name}_net]
  $net setSigType CLOCK
  $iterm connect $net
  [$buffer findITerm X] connect $net
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
}
global_connect
legalize
estimate_parasitics -placement

# LEAF BALANCE
# The tree builder balances the gated branches against the free ones only coarsely (about 1.3 ns apart
# here), so early leaves get delay cells ahead of their drivers.
set delay_cells {sky130_fd_sc_hd__clkdlybuf4s50_1 sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkbuf_1}
set balanced [balance_leaves clk_core $delay_cells {1.2 0.8 0.6 0.35} 0.35 5]
legalize
estimate_parasitics -placement

# REGISTER TREE
# clk_reg is divided from clk_core outside the block and arrives in phase with it, so its tree is delayed at
# the root until its registers' mean arrival matches the core registers' at the slow corner.
set delay_cells {sky130_fd_sc_hd__clkdlybuf4s50_2 sky130_fd_sc_hd__clkdlybuf4s25_2 sky130_fd_sc_hd__clkdlybuf4s15_2 sky130_fd_sc_hd__clkbuf_4}
set tolerance 0.05
# A large buffer at the pin drives the long wire to the tree's root, and the delay cells go between the pin
# and that buffer. Driven by the last delay cell, the wire reached 2.2 ns of transition at global routing.
set port [$block findBTerm clk_reg]
lassign [[lindex [$port getBPins] 0] getBoxes] box
set location [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {[$box yMax] / 1000.0 + 5}]]
insert_buffer -net [[$port getNet] getName] -buffer_cell sky130_fd_sc_hd__clkbuf_16 -buffer_name clk_reg_pin -location $location
set gap [expr {[mean_clock_arrival clk_core slow] - [mean_clock_arrival clk_reg slow]}]
set start_gap $gap
set count 0
while {$gap > $tolerance && $count < 16} {
  insert_buffer -net [[$port getNet] getName] -buffer_cell [lindex $delay_cells 0] -buffer_name clk_reg_delay -location $location
  set name [[[lindex [[$port getNet] getITerms] 0] getInst] getName]
  set best ""
  foreach cell $delay_cells {
    replace_cell $name $cell
    estimate_parasitics -placement
    set trial [expr {[mean_clock_arrival clk_core slow] - [mean_clock_arrival clk_reg slow]}]
    if {$trial > -$tolerance} { set best $cell; set best_gap $trial; break }
  }
  if {$best eq ""} {
    remove_buffers $name
    break
  }
  set gap $best_gap
  incr count
}
estimate_parasitics -placement
legalize
check_placement_but_srams
estimate_parasitics -placement

# REPORT
set report [open $build_dir/4_1_tree.rpt w]
puts $report "clk_core leaf delay cells $balanced"
puts $report [format "clk_reg delay cells %d, mean arrival gap to clk_core %.3f ns before, %.3f ns after" $count $start_gap \
  [expr {[mean_clock_arrival clk_core slow] - [mean_clock_arrival clk_reg slow]}]]
foreach clock {clk_core clk_reg clk_sample} {
  puts $report [format "%-10s mean register arrival slow %.3f ns, fast %.3f ns" $clock [mean_clock_arrival $clock slow] [mean_clock_arrival $clock fast]]
}
puts $report [timing_summary]
close $report
report_clock_skew -scenes slow >> $build_dir/4_1_tree.rpt
write_db $build_dir/4_1_tree.odb
