set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/settings.tcl
source $root/flow/lib/kit.tcl
set handoff $build_dir/handoff
set readback $build_dir/readback
file mkdir $readback
set check $::env(READ)
set failures 0

proc mismatch {message} {
  global failures
  puts "MISMATCH $message"
  incr failures
}

proc finish {} {
  global check failures
  puts "read-back $check: [expr {$failures ? "FAIL, $failures mismatches" : "PASS"}]"
  exit [expr {$failures > 0}]
}

proc need {path} {
  if {![file exists $path] || [file size $path] == 0} {
    puts "MISSING $path"
    puts "read-back $::check: FAIL, a file is missing"
    exit 1
  }
  puts "read $path"
}

# Every warning stops the read, so a name that matches nothing or a line the reader skips is a mismatch.
proc strict {script} {
  rename ::sta::sta_warn ::sta::quiet_sta_warn
  proc ::sta::sta_warn {id message} { error "STA-$id $message" }
  set failed [catch {uplevel 1 $script} message]
  rename ::sta::sta_warn {}
  rename ::sta::quiet_sta_warn ::sta::sta_warn
  if {$failed} { mismatch "reader: $message" }
  return [expr {!$failed}]
}

# Bus widths from the bit names
proc bus_widths {ports} {
  set widths {}
  dict for {name direction} $ports {
    if {[regexp {^(.+)\[\d+\]$} $name -> bus]} { dict incr widths $bus }
  }
  return $widths
}

proc compare_ports {label ports} {
  global readback
  need $readback/ports.txt
  set file [open $readback/ports.txt]
  set netlist {}
  foreach line [split [string trim [read $file]] "\n"] {
    if {[llength $line] != 2} {
      mismatch "unparsed line in ports.txt: $line"
      continue
    }
    dict set netlist {*}$line
  }
  close $file
  dict for {name direction} $netlist {
    if {![dict exists $ports $name]} {
      mismatch "$label has no port $name"
    } elseif {[dict get $ports $name] ne $direction} {
      mismatch "$label port $name is [dict get $ports $name], netlist $direction"
    }
  }
  dict for {name direction} $ports {
    if {![dict exists $netlist $name]} { mismatch "$label port $name is not in the netlist" }
  }
  set widths [bus_widths $netlist]
  dict for {bus width} [bus_widths $ports] {
    if {![dict exists $widths $bus] || [dict get $widths $bus] != $width} { mismatch "$label bus $bus is $width bits wide" }
  }
  puts "$label: [dict size $ports] port bits and [dict size $widths] buses against [dict size $netlist] netlist bits"
}

proc read_netlist {} {
  global cell_dir sram_masters views_dir handoff tech_lef cell_lefs
  foreach lef [concat $tech_lef $cell_lefs [lmap master $sram_masters { string cat $views_dir/ $master .lef }]] {
    need $lef
    read_lef $lef
  }
  foreach lib [concat $cell_dir/lib/sky130_fd_sc_hd__ss_100C_1v60.lib [lmap master $sram_masters { string cat $views_dir/ $master .lib }]] {
    need $lib
    read_liberty $lib
  }
  need $handoff/tcr.v
  read_verilog $handoff/tcr.v
  link_design tcr
}

switch -glob $check {
  netlist {
    # NETLIST PORTS
    read_netlist
    set file [open $readback/ports.txt w]
    foreach port [get_ports *] { puts $file [list [get_full_name $port] [get_property $port direction]] }
    close $file
    puts "netlist: [llength [get_ports *]] port bits, [llength [get_cells *]] instances"
  }

  abstract {
    # LEF AGAINST NETLIST AND FLOORPLAN
    need $tech_lef
    read_lef $tech_lef
    need $handoff/tcr.lef
    if {![strict { read_lef $handoff/tcr.lef }]} finish
    set master [[ord::get_db] findMaster tcr]
    if {$master eq "NULL"} {
      mismatch "no macro tcr"
      finish
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set width [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    puts "abstract: SIZE $width x $height um, class [$master getType]"
    if {abs($width - $die_width) > 1e-3 || abs($height - $die_height) > 1e-3} { mismatch "SIZE $width x $height, floorplan $die_width x $die_height" }
    set keepout [list [expr {$width - $keepout_size}] [expr {$height - $keepout_size}] $width $height]

    # Pins: side and layer from the floorplan. Samples on the west edge, the stream on the east, the rest on the south.
    set ports {}
    set supplies {}
    foreach mterm [$master getMTerms] {
      set name [$mterm getName]
      if {[$mterm getSigType] in {POWER GROUND}} {
        lappend supplies $name
        foreach mpin [$mterm getMPins] {
          foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] ne "met5"} { mismatch "supply pin $name has a shape on [[$box getTechLayer] getName]" }
          }
        }
        continue
      }
      dict set ports $name [string tolower [$mterm getIoType]]
      set expected [expr {[string match smp_* $name] ? "west" : [string match m_axis_* $name] ? "east" : "south"}]
      set layer [expr {$expected eq "south" ? $pin_layer_bottom : $pin_layer_side}]
      if {$name in {clk_core clk_reg clk_sample}} { set layer $clock_pin_layer }
      set shapes 0
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          incr shapes
          set x0 [expr {[$box xMin] / double($dbu)}]
          set y0 [expr {[$box yMin] / double($dbu)}]
          set x1 [expr {[$box xMax] / double($dbu)}]
          set y1 [expr {[$box yMax] / double($dbu)}]
          set side [expr {$x0 == 0 ? "west" : $x1 == $width ? "east" : $y0 == 0 ? "south" : $y1 == $height ? "north" : "inside"}]
          if {$side ne $expected} { mismatch "pin $name on the $side edge, expected $expected" }
          if {[[$box getTechLayer] getName] ne $layer} { mismatch "pin $name on [[$box getTechLayer] getName], expected $layer" }
          if {$x1 > [lindex $keepout 0] && $y1 > [lindex $keepout 1]} { mismatch "pin $name in the keep-out" }
        }
      }
      if {!$shapes} { mismatch "pin $name has no shape" }
    }
    puts "abstract: supply pins $supplies, not compared with the netlist, which has no supply ports"
    compare_ports abstract $ports

    # Obstructions: li1 to met3 over the outline but the keep-out, met4 over the whole outline, nothing else.
    set areas {}
    foreach box [$master getObstructions] {
      set layer [[$box getTechLayer] getName]
      set x0 [expr {[$box xMin] / double($dbu)}]
      set y0 [expr {[$box yMin] / double($dbu)}]
      set x1 [expr {[$box xMax] / double($dbu)}]
      set y1 [expr {[$box yMax] / double($dbu)}]
      dict lappend areas $layer [list $x0 $y0 $x1 $y1]
      if {$x0 < 0 || $y0 < 0 || $x1 > $width || $y1 > $height} { mismatch "$layer obstruction outside the outline" }
      if {$layer in [concat li1 $keepout_layers] && $x1 > [lindex $keepout 0] && $y1 > [lindex $keepout 1]} {
        mismatch "$layer obstruction $x0 $y0 $x1 $y1 reaches into the keep-out"
      }
    }
    set keepout_area [expr {$keepout_size * $keepout_size}]
    dict for {layer wanted} [dict create li1 [expr {$width * $height - $keepout_area}] met1 [expr {$width * $height - $keepout_area}] \
        met2 [expr {$width * $height - $keepout_area}] met3 [expr {$width * $height - $keepout_area}] met4 [expr {$width * $height}]] {
      set boxes [expr {[dict exists $areas $layer] ? [dict get $areas $layer] : {}}]
      set area 0.0
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}]
        foreach other $boxes {
          lassign $other u0 v0 u1 v1
          if {$other ne $box && $x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1} { mismatch "$layer obstructions overlap" }
        }
      }
      if {abs($area - $wanted) > 1.0} { mismatch [format "%s obstructions cover %.1f um2, expected %.1f" $layer $area $wanted] }
      puts [format "abstract: %s obstructed over %.1f um2 in %d rectangles" $layer $area [llength $boxes]]
    }
    foreach layer [dict keys $areas] {
      if {$layer ni {li1 met1 met2 met3 met4}} { mismatch "unexpected obstruction on $layer" }
    }
  }

  slow_aged - slow - fast {
    # TIMING MODEL AGAINST NETLIST
    set lib $handoff/tcr_$check.lib
    need $lib
    if {![strict { read_liberty $lib }]} finish
    set cells [get_lib_cells tcr_$check/*]
    if {[llength $cells] != 1 || [get_name $cells] ne "tcr"} {
      mismatch "library holds [llength $cells] cells, not one cell tcr"
      finish
    }
    set ports {}
    foreach pin [get_lib_pins -of_objects $cells] {
      if {[$pin is_bus]} continue
      dict set ports [get_name $pin] [get_property $pin direction]
    }
    compare_ports "model $check" $ports

    # Arcs as written: {pin related type table} values, from the text that OpenSTA has just read.
    proc model_arcs {lib} {
      set file [open $lib]
      set lines [split [read $file] "\n"]
      close $file
      set arcs {}
      set tables 0
      set pin ""
      set index {}
      foreach line $lines {
        if {[regexp {^\s*(pin|bus)\("([^"]+)"\)} $line -> group pin]} {
          if {$group eq "bus"} { set pin "bus $pin" }
          set related ""
          set type ""
        } elseif {[regexp {^\s*capacitance : ([0-9.]+);} $line -> capacitance]} {
          dict set arcs [list $pin capacitance] $capacitance
        } elseif {[regexp {^\s*index_1\("([^"]+)"\);} $line -> index]} {
          set index [lmap value [split $index ,] { string trim $value }]
        } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> related]} {
        } elseif {[regexp {^\s*timing_type : ([a-z_]+);} $line -> type]} {
        } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint|rise_transition|fall_transition)\(} $line -> table]} {
          set index {}
        } elseif {[regexp {^\s*values\("([^"]+)"\);} $line -> values]} {
          incr tables
          dict set arcs [list $pin $related $type $table] [split $values ,]
          dict set arcs [list $pin $related $type $table index] $index
        } elseif {[string match *values(* $line]} {
          error "values line not understood: $line"
        }
      }
      set count [dict size [dict filter $arcs script {key values} { expr {[llength $key] == 4} }]]
      if {$count != $tables} { error "[expr {$tables - $count}] tables repeat a key" }
      return $arcs
    }
    if {[catch {model_arcs $lib} arcs]} {
      mismatch $arcs
      finish
    }

    # Table values alone, without the index and capacitance entries
    proc tables {arcs} {
      return [dict filter $arcs script {key values} { expr {[llength $key] == 4} }]
    }

    # Linear interpolation in a table along its load index, as the timer reads it.
    proc table_at {index values load} {
      set last [expr {[llength $index] - 1}]
      set segment 0
      while {$segment < $last - 1 && $load > [lindex $index $segment+1]} { incr segment }
      lassign [lrange $index $segment $segment+1] x0 x1
      lassign [lrange $values $segment $segment+1] y0 y1
      return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
    }

    # A port has arcs exactly where the flat timing of the session that wrote the model has constrained
    # paths: inputs setup and hold (or a combinational arc), outputs a clock-to-output (or combinational)
    # arc, and clocks their clock tree.
    set kinds {}
    dict for {key values} [tables $arcs] {
      lassign $key pin related type
      if {$type eq "" || $type eq "combinational"} {
        dict set kinds $pin combinational 1
        dict set kinds $related combinational 1
      } else {
        dict set kinds $pin $type 1
      }
    }
    set counts $build_dir/6_model_$check.ports
    need $counts
    set file [open $counts]
    set timed {}
    foreach line [split [string trim [read $file]] "\n"] {
      if {[llength $line] != 3} {
        mismatch "unparsed line in $counts: $line"
        continue
      }
      lassign $line name setup hold
      dict set timed $name [list [expr {$setup > 0}] [expr {$hold > 0}]]
    }
    close $file
    set clocks {clk_core clk_reg clk_sample}
    set untimed {}
    dict for {name direction} $ports {
      set types [expr {[dict exists $kinds $name] ? [dict keys [dict get $kinds $name]] : {}}]
      if {![dict exists $timed $name]} {
        mismatch "no path count for $name in $counts"
        continue
      }
      lassign [dict get $timed $name] setup hold
      if {$name in $clocks} {
        set wanted {{min_clock_tree_path} {max_clock_tree_path}}
      } elseif {$direction eq "input"} {
        set wanted [list [expr {$setup ? {setup_rising combinational} : {}}] [expr {$hold ? {hold_rising combinational} : {}}]]
      } else {
        set wanted [list [expr {$setup || $hold ? {rising_edge combinational} : {}}]]
      }
      foreach choices $wanted {
        set present 0
        foreach type $choices {
          if {$type in $types} { set present 1 }
        }
        if {[llength $choices] && !$present} { mismatch "model $check port $name has no [join $choices " or "] arc (has $types)" }
      }
      if {!$setup && !$hold && $name ni $clocks} {
        lappend untimed $name
        if {[llength $types]} { mismatch "model $check port $name has arcs $types but no constrained path in the flat timing" }
      }
    }
    puts "model $check: ports without a constrained path and without arcs: $untimed"
    puts "model $check: [dict size [tables $arcs]] tables on [dict size $kinds] ports"

    # Each setup, hold and clock-to-output arc holds the worst of the flat paths through its port, as the
    # session that wrote the model found them. The model gives rise and fall apart, and the flat figure is
    # the worse of the two. A clock-to-output table is read at the port's own capacitance, which is the
    # load of the flat session and which the timer adds to the chip's net.
    set figures $build_dir/6_model_$check.arcs
    need $figures
    set file [open $figures]
    set flat {}
    set skipped {}
    foreach line [split [string trim [read $file]] "\n"] {
      if {[llength $line] != 5 || ![string is double -strict [lindex $line 4]]} {
        mismatch "unparsed line in $figures: $line"
        continue
      }
      lassign $line name kind related other value
      set type [dict get {setup setup_rising hold hold_rising output rising_edge} $kind]
      if {$related ne $other} {
        lappend skipped "$name $kind $related/$other"
        dict set flat [list $name $type $related] skipped
        continue
      }
      dict set flat [list $name $type $related] $value
    }
    close $file
    set worst {setup_rising 0.0 hold_rising 0.0 rising_edge 0.0}
    set compared 0
    dict for {key value} $flat {
      if {$value eq "skipped"} continue
      lassign $key name type clock
      set tables [expr {$type eq "rising_edge" ? {cell_rise cell_fall} : {rise_constraint fall_constraint}}]
      set model {}
      foreach table $tables {
        set arc [list $name $clock $type $table]
        if {![dict exists $arcs $arc]} continue
        if {$type eq "rising_edge"} {
          lappend model [table_at [dict get $arcs [list {*}$arc index]] [dict get $arcs $arc] [dict get $arcs [list $name capacitance]]]
        } else {
          lappend model [lindex [dict get $arcs $arc] 0]
        }
      }
      if {![llength $model]} {
        mismatch "model $check has no $type arc from $clock for $name, flat figure $value"
        continue
      }
      incr compared
      set difference [expr {[tcl::mathfunc::max {*}$model] - $value}]
      if {abs($difference) > abs([dict get $worst $type])} { dict set worst $type $difference }
      if {abs($difference) > 0.002} { mismatch [format "%s %s from %s: model %.4f, flat %.4f ns" $name $type $clock [tcl::mathfunc::max {*}$model] $value] }
    }
    dict for {key values} [tables $arcs] {
      lassign $key name clock type table
      if {$type in {setup_rising hold_rising rising_edge} && ![dict exists $flat [list $name $type $clock]]} {
        mismatch "model $check arc $type from $clock for $name has no flat path"
      }
    }
    puts [format "model %s: %d arcs against the flat paths, largest difference setup %.4f ns, hold %.4f ns, clock to output %.4f ns" \
      $check $compared [dict get $worst setup_rising] [dict get $worst hold_rising] [dict get $worst rising_edge]]
    puts "model $check: not compared, launched by another clock than the one that captures: $skipped"

    # The aged model differs from the start-of-life one by late delays alone. Setup, clock-to-output and the
    # longest clock tree grow, and so does hold, whose capture clock is late. The shortest clock tree stays.
    if {$check eq "slow_aged"} {
      need $handoff/tcr_slow.lib
      set fresh [model_arcs $handoff/tcr_slow.lib]
      set grown 0
      set compared 0
      dict for {key values} [tables $arcs] {
        lassign $key pin related type table
        if {![dict exists $fresh $key]} {
          mismatch "start-of-life model lacks $key"
          continue
        }
        if {[string match *transition $table]} continue
        foreach aged $values base [dict get $fresh $key] {
          incr compared
          if {$type eq "min_clock_tree_path"} {
            if {abs($aged - $base) > 1e-4} { mismatch "$key: aged $aged, start of life $base" }
          } elseif {$aged < $base - 1e-4} {
            mismatch "$key: aged $aged below start of life $base"
          } elseif {$aged > $base + 1e-4} {
            incr grown
          }
        }
      }
      if {$grown == 0} { mismatch "aging changes no value" }
      puts "model slow_aged: $compared values against the start-of-life model, $grown grown by aging"

      # The two sessions' derates, as OpenSTA read them from the SDC, differ by the aging factor on late
      # cell delays alone.
      set aging 1.08
      foreach view {slow_aged slow} {
        need $build_dir/6_model_$view.rpt
        set file [open $build_dir/6_model_$view.rpt]
        set found [regexp -line {^derates (.*)$} [read $file] -> factors($view)]
        close $file
        if {!$found || [catch {dict size $factors($view)}]} {
          mismatch "no derates in $build_dir/6_model_$view.rpt"
          finish
        }
      }
      dict for {key aged} $factors(slow_aged) {
        set wanted [expr {[string match *,late $key] && ![string match net,* $key] ? $aging : 1.0}]
        if {![dict exists $factors(slow) $key] || abs($aged / [dict get $factors(slow) $key] / $wanted - 1.0) > 1e-4} {
          mismatch "derate $key: aged $aged, start of life [expr {[dict exists $factors(slow) $key] ? [dict get $factors(slow) $key] : "none"}]"
        }
      }
      puts "model slow_aged: derates $factors(slow_aged), start of life $factors(slow)"
    }
  }

  sdc:* {
    # SDC AGAINST NETLIST, IN A SESSION WITHOUT THE FLOW
    set mode [lindex [split $check :] 1]
    set sdc $handoff/tcr_$mode.sdc
    need $sdc
    set file [open $sdc]
    set text [read $file]
    close $file
    foreach pattern {{\$} {\[expr} {\msource\M} {at_mean_arrival} {::env}} {
      if {[regexp $pattern $text]} { mismatch "$sdc is not resolved: it holds $pattern" }
    }
    read_netlist
    if {![strict { read_sdc $sdc }]} finish

    # Clocks against the mode's own SDC, whose create_clock lines are plain.
    set source $root/flow/constraints/$mode.sdc
    need $source
    set file [open $source]
    set wanted {}
    foreach line [split [read $file] "\n"] {
      if {![string match *create_clock* $line]} continue
      if {![regexp {^create_clock -name (\S+) -period ([0-9.]+) \[get_ports (\S+)\]$} $line -> name period port]} {
        mismatch "unparsed line in $source: $line"
        continue
      }
      dict set wanted $name $period
    }
    close $file
    set found {}
    foreach clock [all_clocks] {
      dict set found [get_name $clock] [sta::time_sta_ui [$clock period]]
    }
    if {[lsort [dict keys $found]] ne [lsort [dict keys $wanted]]} { mismatch "clocks [dict keys $found], $source has [dict keys $wanted]" }
    dict for {name period} $wanted {
      if {[dict exists $found $name] && abs([dict get $found $name] / $period - 1.0) > 1e-6} { mismatch "$name period [dict get $found $name], wanted $period" }
    }
    set counts {}
    foreach line [split $text "\n"] {
      if {[regexp {^([a-z_]+)} $line -> command]} { dict incr counts $command }
    }
    puts "sdc $mode: clocks $found"
    puts "sdc $mode: commands [lsort -stride 2 $counts]"
  }

  default {
    mismatch "unknown check $check"
  }
}
finish
