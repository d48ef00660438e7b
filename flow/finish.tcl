source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/lib/kit.tcl
source [file dirname [info script]]/lib/timing.tcl
source [file dirname [info script]]/lib/checks.tcl
source [file dirname [info script]]/lib/layout.tcl
source [file dirname [info script]]/lib/clock.tcl
set_thread_count $::env(THREADS)

set ::clock_tree_built 1
load_stage $build_dir/5_eco.odb func

# FILL
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement_but_srams
check_supplies

write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__tapvpwrvgnd_1} $build_dir/6_final.v

# Extraction reorders every wire and drops the detailed router's minimum-area patches (593 met3 and 59 met4
# markers in run back-2), so the routed timing is read only once the database and the DEF are written.
if {[file exists [file dirname [info script]]/eco.tcl]} {
  source [file dirname [info script]]/eco.tcl
}

# PICTURES
set options [list -display_option {Instances/Physical/Welltap false} -display_option [list "Instances/Physical/Fill cell" false] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false}]
save_image -width 1800 {*}$options $build_dir/6_final.png
save_image -width 640 {*}$options $build_dir/6_final_small.png
save_image -width 1800 {*}$options -display_option {Nets/Signal false} $build_dir/6_clock.png
