set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set kit_dir $::env(PDK_ROOT)/sky130A
set cell_dir $kit_dir/libs.ref/sky130_fd_sc_hd
set rcx_dir $kit_dir/libs.tech/openlane
set build_dir $::env(BUILD_DIR)
set views_dir $build_dir/views

set tech_lef $cell_dir/techlef/sky130_fd_sc_hd__nom.tlef
set cell_lefs [list $cell_dir/lef/sky130_fd_sc_hd.lef $cell_dir/lef/sky130_ef_sc_hd.lef]
set sram_masters {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}

# corner name, cell Liberty, extraction rules
set corners {
  slow ss_100C_1v60 max
  fast ff_n40C_1v95 min
}

proc read_kit {} {
  global tech_lef cell_lefs sram_masters views_dir cell_dir corners
  read_lef $tech_lef
  foreach lef $cell_lefs { read_lef $lef }
  foreach master $sram_masters { read_lef $views_dir/$master.lef }

  define_corners {*}[lmap {corner lib rules} $corners { set corner }]
  foreach {corner lib rules} $corners {
    read_liberty -corner $corner $cell_dir/lib/sky130_fd_sc_hd__$lib.lib
    foreach master $sram_masters { read_liberty -corner $corner $views_dir/$master.lib }
  }
}

# Sign-off's mode and corner variables, which the SDC reads, set for the corner whose setup is judged. OpenSTA's
# derates apply to every corner of a session, so the slow corner's aging derate also lands on fast-corner late
# paths (pessimistic for hold once clocks propagate).
proc set_mode_env {mode} {
  set ::env(SIGNOFF_MODE) $mode
  set ::env(SIGNOFF_CORNER) ss_100C_1v60
  set ::env(SIGNOFF_ROLE) slow
}

# RC per layer from the kit's extraction rules: resistance of a minimum-width wire, and capacitance of a wire
# over substrate with a neighbour on each side at twice the minimum spacing.
proc kit_layer_rc {rules} {
  set names {1 li1 2 met1 3 met2 4 met3 5 met4 6 met5}
  set file [open $rules]
  set lines [split [read $file] "\n"]
  close $file
  set result {}
  for {set i 0} {$i < [llength $lines]} {incr i} {
    if {![regexp {^Metal (\d) (OVER|RESOVER) 0$} [lindex $lines $i] -> level table]} continue
    incr i 2
    set rows {}
    while {![string match END* [lindex $lines $i]]} {
      lappend rows [lindex $lines $i]
      incr i
    }
    set layer [dict get $names $level]
    if {$table eq "RESOVER"} {
      dict set result $layer res [lindex $rows 0 3]
      continue
    }
    set spacing [expr {2 * [lindex $rows 0 0]}]
    foreach row $rows {
      lassign $row distance coupling fringe
      if {$distance >= $spacing - 1e-6} break
    }
    dict set result $layer cap [expr {2 * ($coupling + $fringe)}]
  }
  return $result
}

proc set_kit_rc {signal_layers clock_layers} {
  global corners rcx_dir
  foreach {corner lib rules} $corners {
    dict for {layer values} [kit_layer_rc $rcx_dir/rules.openrcx.sky130A.$rules.calibre] {
      set_layer_rc -corner $corner -layer $layer -resistance [dict get $values res] -capacitance [dict get $values cap]
    }
    set_wire_rc -corner $corner -signal -layers $signal_layers
    set_wire_rc -corner $corner -clock -layers $clock_layers
  }
}

# Read an SDC so that a name matching nothing, or any other warning, stops the run. Sign-off reads the same
# file on its own.
proc read_constraints {sdc} {
  set commands {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_inputs all_outputs}
  foreach command $commands {
    rename ::$command ::strict_$command
    proc ::$command {args} [format {
      set found [::strict_%s {*}$args]
      if {![llength $found] && "-quiet" ni $args} { error "%s $args matches nothing" }
      return $found
    } $command $command]
  }
  rename ::sta::sta_warn ::sta::strict_sta_warn
  proc ::sta::sta_warn {id message} { error "STA-$id $message" }

  set failed [catch {uplevel #0 [list source $sdc]} message]

  foreach command $commands {
    rename ::$command {}
    rename ::strict_$command ::$command
  }
  rename ::sta::sta_warn {}
  rename ::sta::strict_sta_warn ::sta::sta_warn
  fail_if {$failed} "$sdc: $message"
}

proc sram_instances {} {
  global sram_masters
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $sram_masters} { lappend found $inst }
  }
  return $found
}

# The macro wrapper's instance name ends in this role and u_macro, whatever the separator.
proc find_sram {role} {
  set found {}
  foreach inst [sram_instances] {
    if {[regexp "(^|\[./\])${role}\[./\]u_macro\$" [$inst getName]]} { lappend found $inst }
  }
  if {[llength $found] != 1} { error "SRAM $role: found [llength $found] instances" }
  return [lindex $found 0]
}

proc fail_if {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "FLOW-ERROR: $message"
    exit 1
  }
}

# The cells that placement holds beside the SRAM pins: those marked when they were placed, and every cell now
# on an SRAM signal pin net, such as a buffer that repair put between a pin and its register.
proc sram_pin_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[odb::dbBoolProperty_find $inst sram_pin_cell] ne "NULL"} { lappend cells $inst }
  }
  foreach sram [sram_instances] {
    foreach iterm [$sram getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] in {clk0 clk1}} continue
      foreach other [$net getITerms] {
        if {$other ne $iterm} { lappend cells [$other getInst] }
      }
    }
  }
  return [lsort -unique $cells]
}

# The signal nets on SRAM pins.
proc sram_pin_nets {} {
  set nets {}
  foreach sram [sram_instances] {
    foreach iterm [$sram getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { lappend nets $net }
    }
  }
  return [lsort -unique $nets]
}

# The timer's nets for database nets, found through a pin of each. A name pattern misses a bus bit, whose
# brackets the database escapes and the timer does not (STA-0361 on every SRAM data net, run back-3).
proc sta_nets {nets} {
  set found {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {$pin ne "NULL"} {
        lappend found [$pin net]
        break
      }
    }
  }
  fail_if {[llength $found] != [llength $nets]} "[expr {[llength $nets] - [llength $found]}] nets not found in the timer"
  return $found
}

# Detailed placement around the SRAM pin cells. A pin cell moves only once repair has resized it, since it
# may then overlap a neighbour. Cells that repair put on a pin net since the last call join the pin cells.
proc legalize {args} {
  foreach cell [sram_pin_cells] {
    set size [odb::dbStringProperty_find $cell sram_pin_master]
    if {$size eq "NULL" || [$size getValue] ne [[$cell getMaster] getName]} { $cell setPlacementStatus PLACED }
  }
  detailed_placement {*}$args
  foreach cell [sram_pin_cells] { hold_sram_pin_cell $cell }
}

proc hold_sram_pin_cell {cell} {
  $cell setPlacementStatus FIRM
  if {[odb::dbBoolProperty_find $cell sram_pin_cell] eq "NULL"} { odb::dbBoolProperty_create $cell sram_pin_cell 1 }
  set size [odb::dbStringProperty_find $cell sram_pin_master]
  if {$size eq "NULL"} {
    odb::dbStringProperty_create $cell sram_pin_master [[$cell getMaster] getName]
  } else {
    $size setValue [[$cell getMaster] getName]
  }
}
