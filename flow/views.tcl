source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/lib/kit.tcl
source [file dirname [info script]]/lib/timing.tcl
set_thread_count $::env(THREADS)

set view $::env(VIEW)
set handoff $build_dir/handoff

# ABSTRACT
# write_abstract_lef obstructs every layer over the whole outline. Its obstructions are replaced: li1 to
# met3 everywhere but the keep-out, which is left to the chip's process monitor, and met4 everywhere,
# since the block's straps and signal wires cross the keep-out there. Its met5 holds only the supply pins.
if {$view eq "abstract"} {
  read_db $build_dir/6_final.odb
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set width [expr {[$die dx] / double($dbu)}]
  set height [expr {[$die dy] / double($dbu)}]
  set keepout [list [expr {$width - $keepout_size}] [expr {$height - $keepout_size}] $width $height]

  # The floorplan's own blockages must stand where the cut is made.
  set keepout_dbu [lmap value $keepout { expr {round($value * $dbu)} }]
  foreach layer $keepout_layers {
    set found 0
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[[$box getTechLayer] getName] eq $layer && [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq $keepout_dbu} { set found 1 }
    }
    fail_if {!$found} "no $layer blockage over the keep-out $keepout"
  }

  write_abstract_lef -bloat_occupied_layers $build_dir/6_abstract.lef
  set file [open $build_dir/6_abstract.lef]
  set lines [split [read $file] "\n"]
  close $file
  set first [lsearch -exact $lines "  OBS"]
  set last [lsearch -exact $lines "END [$block getName]"]
  fail_if {$first < 0 || $last < $first || [lindex $lines $last-1] ne "  END"} "abstract LEF without the expected OBS section"

  set south [format "0 0 %.3f %.3f" $width [lindex $keepout 1]]
  set north [format "0 %.3f %.3f %.3f" [lindex $keepout 1] [lindex $keepout 0] $height]
  set obstructions [list "  OBS"]
  foreach layer [concat li1 $keepout_layers] {
    lappend obstructions "    LAYER $layer ;" "      RECT $south ;" "      RECT $north ;"
  }
  lappend obstructions "    LAYER met4 ;" [format "      RECT 0 0 %.3f %.3f ;" $width $height] "  END"
  set lines [concat [lrange $lines 0 $first-1] $obstructions [lrange $lines $last end]]
  set file [open $handoff/tcr.lef w]
  puts -nonewline $file [join $lines "\n"]
  close $file
  exit 0
}

# TIMING MODELS
# One model a session, since OpenSTA mixes the corners of a session in clock latencies and output delays.
# The start-of-life model reads the SDC with the typical role, which drops only its aging factor, on the
# slow corner's Liberty and parasitics.
set views {
  slow_aged {ss_100C_1v60 slow slow}
  slow      {ss_100C_1v60 slow typical}
  fast      {ff_n40C_1v95 fast fast}
}
fail_if {![dict exists $views $view]} "unknown view $view"
lassign [dict get $views $view] lib corner role
set work $build_dir/6_model_$view
set record [open $work.rpt w]

read_db $build_dir/6_final.odb
read_liberty $cell_dir/lib/sky130_fd_sc_hd__$lib.lib
foreach master $sram_masters { read_liberty $views_dir/$master.lib }

# CONSTRAINTS
# The model takes the functional SDC without the driving cell and output load, which would otherwise be
# counted into every arc. The chip's netlist supplies both.
set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_CORNER) $lib
set ::env(SIGNOFF_ROLE) $role
set ::clock_tree_built 1
set source [open $flow_dir/constraints/func.sdc]
set copy [open $work.sdc w]
foreach line [split [read $source] "\n"] {
  if {![regexp {^\s*(set_driving_cell|set_load)\M} $line]} { puts $copy $line }
}
close $source
close $copy
read_constraints $work.sdc
read_spef $handoff/tcr_$corner.spef

# DERATES AS READ
# write_timing_model sets every derate aside, so the model would be the bare corner. The derates are read
# back from the SDC as OpenSTA holds it and folded into the delays below.
write_sdc -no_timestamp $work.constraints
set derates [dict create cell,early 1.0 cell,late 1.0 net,early 1.0 net,late 1.0]
set file [open $work.constraints]
foreach line [split [read $file] "\n"] {
  if {![string match set_timing_derate* $line]} continue
  set parsed [regexp {^set_timing_derate( -cell_delay| -net_delay)? -(early|late) ([0-9.]+)( \[get_lib_cells \{[^/ ]+/([^/ ]+)\}\])?$} \
    $line -> type side value - master]
  fail_if {!$parsed} "derate not understood: $line"
  set types [dict get {"" {cell net} " -cell_delay" cell " -net_delay" net} $type]
  foreach kind $types {
    if {$master ne ""} { set kind $master }
    dict set derates $kind,$side $value
  }
}
close $file
foreach master $sram_masters {
  foreach side {early late} {
    if {![dict exists $derates $master,$side]} { dict set derates $master,$side [dict get $derates cell,$side] }
  }
}
puts $record "derates [lsort -stride 2 $derates]"

# REFERENCE TIMING
# Port slacks with the SDC's derates, to compare the folded delays against. Each input's slack is the worst
# of the paths it starts, each output's the worst it ends.
proc port_slacks {} {
  set slacks {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    dict set slacks $name [list [get_property $port slack_max] [get_property $port slack_min]]
  }
  return $slacks
}

proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e6}]
}

set sram_outputs {}
foreach inst [sram_instances] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend sram_outputs [$inst getName]/[[$iterm getMTerm] getName] }
  }
}
proc sram_read_slack {pins} {
  set worst 1e30
  foreach pin [get_pins $pins] {
    set slack [get_property $pin slack_max]
    if {[finite $slack]} { set worst [expr {min($worst, $slack)}] }
  }
  return $worst
}

set reference [port_slacks]

# Which ports start or end a constrained path, for the read-back to hold the model's arcs against. A port
# slack alone can't tell, since OpenSTA gives a finite one to an unconnected input.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set file [open $work.ports w]
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    puts $file [list $name 1 1]
    continue
  }
  set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  puts $file [list $name [llength [find_timing_paths $side $port -path_delay max -group_path_count 1]] \
    [llength [find_timing_paths $side $port -path_delay min -group_path_count 1]]]
}
close $file
puts $record [format "reference setup WNS %.3f ns hold WNS %.3f ns, SRAM read paths worst %.3f ns" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] [sram_read_slack $sram_outputs]]

# The model holds port paths only. The SRAMs' half-cycle read paths, from the falling clock edge to the
# capture registers beside the macros, stay inside it. A port path through an SRAM would be in the model,
# and the record counts them.
set sram_pins [get_pins -of_objects [get_cells [lmap inst [sram_instances] { $inst getName }]]]
set boundary [concat \
  [find_timing_paths -from [all_inputs -no_clocks] -through $sram_pins -unconstrained -group_path_count 1] \
  [find_timing_paths -through $sram_pins -to [all_outputs] -unconstrained -group_path_count 1]]
puts $record "port paths through an SRAM [llength $boundary]"

# DERATED DELAYS
# Every cell and wire arc takes its computed delay times its derate, early (min) and late (max), as an
# annotated delay. Timing checks keep their library values. SDF can't carry this, because an IOPATH
# without a condition lands on both arcs of an XOR or a multiplexer.
set scene [sta::cmd_scene]
set annotations {}
set edges 0
set pins [concat [lmap port [get_ports *] { sta::get_port_pin $port }] [get_pins -hierarchical *]]
foreach pin $pins {
  set kind [[[$pin instance] cell] name]
  if {![dict exists $derates $kind,late]} { set kind cell }
  foreach vertex [$pin vertices] {
    set iterator [$vertex out_edge_iterator]
    while {[$iterator has_next]} {
      set edge [$iterator next]
      if {[sta::timing_role_is_check [$edge role]]} continue
      set factor_kind [expr {[$edge role] eq "wire" ? "net" : $kind}]
      incr edges
      foreach arc [$edge timing_arcs] {
        lappend annotations $edge $arc \
          [expr {[$edge arc_delay $arc $scene min] * [dict get $derates $factor_kind,early]}] \
          [expr {[$edge arc_delay $arc $scene max] * [dict get $derates $factor_kind,late]}]
      }
    }
    $iterator finish
  }
}
foreach {edge arc early late} $annotations {
  sta::set_arc_delay $edge $arc $scene min $early
  sta::set_arc_delay $edge $arc $scene max $late
}
puts $record "annotated [expr {[llength $annotations] / 4}] arcs on $edges edges"

unset_timing_derate

# The folded delays must give the derated slacks at every port, to 2 ps.
set folded [port_slacks]
set worst_difference 0.0
set mismatches {}
dict for {port values} $reference {
  foreach before $values after [dict get $folded $port] {
    if {$before eq $after} continue
    if {![finite $before] || ![finite $after]} {
      lappend mismatches "$port $before $after"
      continue
    }
    set difference [expr {abs($after - $before)}]
    set worst_difference [expr {max($worst_difference, $difference)}]
    if {$difference > 0.002} { lappend mismatches "$port $before $after" }
  }
}
puts $record [format "folded setup WNS %.3f ns hold WNS %.3f ns, SRAM read paths worst %.3f ns" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] [sram_read_slack $sram_outputs]]
puts $record [format "ports compared %d, largest slack difference %.4f ns, over 2 ps %d" \
  [dict size $reference] $worst_difference [llength $mismatches]]
close $record
fail_if {[llength $mismatches]} "folded delays differ from the derated timing at [llength $mismatches] ports, first [lrange $mismatches 0 2]"

# FLAT FIGURES FOR THE READ-BACK
# What each arc of the model should hold, from the worst path of each port and clock: an input's setup and
# hold margin against the capture clock at the register (the reset pins' bounded paths included), and an
# output's latest arrival. The launch clock
# is read from the path's tag. Where it is not the capture clock, the launch edge need not be at time zero,
# so the figure is marked and not compared.
proc launch_clock {end} {
  if {![regexp {^\S+ \S+ \S+ (\S+) [v^] } [[[$end path] start_path] tag] -> clock]} { return unknown }
  return $clock
}

# OpenSTA frees a search's path ends at the next search, so each is written out at once.
proc input_figures {file name check ends} {
  foreach end $ends {
    set edge [$end target_clk_edge]
    if {(![$end is_check] && ![$end is_path_delay]) || $edge eq "NULL"} continue
    set data [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
    set clock [$end target_clk_delay]
    set margin [expr {$check eq "setup" ? $data - $clock + [$end margin] : $clock - $data + [$end margin]}]
    puts $file [list $name $check [get_name [$edge clock]] [launch_clock $end] [sta::time_sta_ui $margin]]
  }
}

set file [open $work.arcs w]
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $clock_ports} continue
  if {[get_property $port direction] eq "input"} {
    foreach side {max min} check {setup hold} {
      # Bounded paths share one group, so a port with one is searched clock by clock.
      set ends [find_timing_paths -from $port -path_delay $side -group_path_count 1]
      if {![llength [lmap end $ends { expr {[$end is_path_delay] ? 1 : [continue]} }]]} {
        input_figures $file $name $check $ends
        continue
      }
      foreach clock [all_clocks] {
        input_figures $file $name $check [find_timing_paths -from $port -to $clock -path_delay $side -group_path_count 1]
      }
    }
  } else {
    foreach end [find_timing_paths -to $port -path_delay max -group_path_count 1] {
      set launch [launch_clock $end]
      puts $file [list $name output $launch [get_name [$end target_clk]] [sta::time_sta_ui [$end data_arrival_time]]]
    }
  }
}
close $file

# MODEL
write_timing_model -library_name tcr_$view -cell_name tcr $work.lib

# OpenSTA leaves the semicolon off the cell's area and writes the supply pins as signal inputs. They become
# supply pins at the corner's voltage.
set file [open $work.lib]
set text [read $file]
close $file
regsub -line {^(\s*area : [0-9.]+) *$} $text {\1 ;} text
fail_if {![regexp -line {^\s*nom_voltage\s*:\s*([0-9.]+);} $text -> voltage]} "model without nom_voltage"
set supplies {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set type [$bterm getSigType]
  if {$type ni {POWER GROUND}} continue
  set name [$bterm getName]
  set pattern "\n(\\s*)pin\\(\"$name\"\\) \\{\n\\s*direction : input;\n\\s*capacitance : \[0-9.\]+;\n\\s*\\}"
  set pg_type [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}]
  fail_if {[regsub $pattern $text "\n\\1pg_pin(\"$name\") {\n\\1  voltage_name : $name;\n\\1  pg_type : $pg_type;\n\\1}" text] != 1} \
    "supply pin $name not found in the model"
  lappend supplies "  voltage_map ($name, [expr {$type eq "POWER" ? $voltage : 0.0}]);"
}
fail_if {[regsub -line {^(\s*voltage_unit\s*:.*)$} $text "\\1\n[join $supplies "\n"]" text] != 1} "model without voltage_unit"
set file [open $handoff/tcr_$view.lib w]
puts -nonewline $file $text
close $file
