# Detailed routing that survives a pin without access point. The router stopped so on a register's reset
# pin in an antenna round (DRT-1231, run back-5), on a net the round had not touched. That net loses its
# wires and the router runs again, up to four times.
proc detailed_route_again {drc} {
  set block [ord::get_db_block]
  for {set try 0} {$try < 4} {incr try} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc -verbose 1} message]
    set output [utl::teeStringEnd]
    if {!$failed} { return }
    if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $output -> pin]} { error $message }
    set inst [$block findInst [file dirname $pin]]
    fail_if {$inst eq "NULL"} "no instance for $pin"
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
      odb::dbWire_destroy [$net getWire]
    }
    puts "detailed routing stopped on $pin without access point; the nets of [$inst getName] are routed again"
  }
  fail_if 1 "detailed routing stopped four times on pins without access point"
}
