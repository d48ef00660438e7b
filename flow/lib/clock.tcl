# Every net of a clock's tree, from its port through buffers, inverters and clock gates, with its kind:
# trunk when it drives a further buffer or gate, leaf when it only reaches registers and SRAM clock pins.
proc clock_tree_nets {port} {
  set block [ord::get_db_block]
  set found {}
  set queue [list [[$block findBTerm $port] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $found [$net getName]]} continue
    set kind leaf
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {__(clk)?(buf|inv|dlybuf|dlygate)|__s?dlclkp_} [[$inst getMaster] getName]]} continue
      set kind trunk
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
      }
    }
    dict set found [$net getName] $kind
  }
  return $found
}

# Clock pins of the sinks of a clock: register clock pins and SRAM clock pins, as STA pins.
proc clock_sinks {clock} {
  set pins {}
  foreach pin [sta::all_registers -clock_pins -clocks [list [sta::find_clock $clock]]] {
    lappend pins $pin
  }
  return $pins
}

# The wire segments of a routed net as {layer xmin ymin xmax ymax}, with their drawn widths. Vias are left out.
proc wire_segments {wire} {
  set segments {}
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} continue
      lappend segments [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $segments
}

# Groups of register and SRAM clock pins that one delay cell can move, with their mean latest arrival of a
# rising clock: the sinks of a leaf net behind the input of its driver, and each sink that hangs directly on a
# trunk net behind its own pin, since those sinks can lie far apart.
proc leaf_arrivals {port} {
  set block [ord::get_db_block]
  set found {}
  dict for {name kind} [clock_tree_nets $port] {
    set net [$block findNet $name]
    set driver ""
    set sinks {}
    set times {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst]; continue }
      if {![regexp {^(CLK|clk[01])$} [[$iterm getMTerm] getName]]} continue
      if {[regexp {dlclkp} [[[$iterm getInst] getMaster] getName]]} continue
      set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      set arrival [get_property [sta::find_pin $pin_name] arrival_max_rise]
      if {![string is double -strict $arrival]} continue
      lappend sinks $pin_name
      lappend times $arrival
    }
    if {$driver eq "" || ![llength $times]} continue
    if {$kind eq "leaf"} {
      set input [expr {[regexp {dlclkp} [[$driver getMaster] getName]] ? "CLK" : "A"}]
      dict set found $name [list [list "[$driver getName]/$input"] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $driver]
      continue
    }
    foreach pin $sinks time $times {
      dict set found $name:$pin [list [list $pin] $time $driver]
    }
  }
  return $found
}

# Delay cells in front of the leaf drivers whose registers are clocked early, until every leaf's mean arrival
# is within the tolerance of the latest one before the first round. Each round takes the largest cell whose
# delay, guessed high at first and then as measured, fits the remaining gap.
proc balance_leaves {port cells guesses tolerance rounds} {
  set delays {}
  foreach cell $cells guess $guesses { dict set delays $cell $guess }
  set inserted 0
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics -placement
    set leaves [leaf_arrivals $port]
    if {$round == 0} { set target [tcl::mathfunc::max {*}[lmap {name value} $leaves { lindex $value 1 }]] }
    if {$round > 0} {
      dict for {cell shifts} $shifted {
        set measured {}
        foreach {name before} $shifts {
          if {[dict exists $leaves $name]} { lappend measured [expr {[lindex [dict get $leaves $name] 1] - $before}] }
        }
        if {[llength $measured]} { dict set delays $cell [lindex [lsort -real $measured] [expr {[llength $measured] * 9 / 10}]] }
      }
    }
    set shifted {}
    set count 0
    dict for {name value} $leaves {
      lassign $value pins mean driver
      set gap [expr {$target - $mean}]
      if {$gap <= $tolerance} continue
      set chosen ""
      foreach cell $cells {
        if {[dict get $delays $cell] <= $gap - 0.05} { set chosen $cell; break }
      }
      if {$chosen eq ""} continue
      set first [[ord::get_db_block] findInst [file dirname [lindex $pins 0]]]
      lassign [$first getLocation] x y
      insert_buffer -buffer_cell $chosen -load_pins $pins -buffer_name clock_delay \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
      dict lappend shifted $chosen $name $mean
      incr count
    }
    incr inserted $count
    set latest [tcl::mathfunc::max {*}[lmap {name value} $leaves { lindex $value 1 }]]
    puts [format "balance %s round %d: target %.3f ns, latest leaf %.3f ns, %d delay cells, delays %s" $port $round $target $latest $count $delays]
    if {!$count} break
  }

  # A cell that came out slower than its estimate can push a leaf past the target, and so the insertion
  # delay up. Such a cell is removed.
  estimate_parasitics -placement
  set block [ord::get_db_block]
  set removed {}
  dict for {name value} [leaf_arrivals $port] {
    lassign $value pins mean driver
    if {$mean <= $target + 0.005} continue
    set pin [lindex $pins 0]
    set iterm [[$block findInst [file dirname $pin]] findITerm [file tail $pin]]
    if {[$iterm getNet] eq "NULL"} continue
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal] && [string match clock_delay* [[$other getInst] getName]]} { lappend removed [[$other getInst] getName] }
    }
  }
  set removed [lsort -unique $removed]
  if {[llength $removed]} {
    remove_buffers {*}$removed
    estimate_parasitics -placement
  }
  set latest [tcl::mathfunc::max {*}[lmap {name value} [leaf_arrivals $port] { lindex $value 1 }]]
  puts [format "balance %s: %d delay cells past the target removed, latest leaf %.3f ns" $port [llength $removed] $latest]
  return [expr {$inserted - [llength $removed]}]
}

# Give the trunk rule to every trunk net that lacks it: a net that became a trunk, or one on which the global
# router dropped the rule where it met congestion (GRT-0273). The detailed router draws the wide wires from
# single-width guides, as after the global-route stage. Returns how many nets took the rule.
proc restore_trunk_rule {rule} {
  set block [ord::get_db_block]
  set restored 0
  foreach clock {clk_core clk_reg clk_sample} {
    dict for {name kind} [clock_tree_nets $clock] {
      set net [$block findNet $name]
      if {$kind eq "trunk" && [$net getNonDefaultRule] eq "NULL"} {
        $net setNonDefaultRule $rule
        incr restored
      }
    }
  }
  return $restored
}
