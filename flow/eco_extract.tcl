source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/lib/kit.tcl
source [file dirname [info script]]/lib/timing.tcl
set_thread_count $::env(THREADS)

set ::clock_tree_built 1
# ECO_ROUND names the round: the first reads the routed database, each later one the round before.
set eco_round $::env(ECO_ROUND)
set first [expr {[info exists ::env(BAND_TWINS)] && $::env(BAND_TWINS) == 1 ? "5_eco_0" : "5_route"}]
load_stage $build_dir/[dict get [list 0 5_route 1 $first 2 5_eco_1 3 5_eco_2] $eco_round].odb func

# EXTRACTION
# This session only extracts and writes nothing else. Extraction rewrites every wire of the database as one
# ordered tree, which the detailed router then misreads (DRT-1010 on a turn into an extended end, run
# back-2), so the repair round reads the routed database afresh with these SPEFs.
foreach {corner lib rules} $corners {
  extract_parasitics -ext_model_file $rcx_dir/rules.openrcx.sky130A.$rules.calibre
  write_spef $build_dir/5_3_eco${eco_round}_$corner.spef
}
