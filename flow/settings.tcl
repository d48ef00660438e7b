# KIT VIEWS
set sram_pin_transition 0.15        ;# SRAM address and mask pins, flow copy only

# SYNTHESIS
set synth_corner ss_100C_1v60
set synth_period_ps 12500
# Enable flops are left out, because scan turns them into sedfxtp, which adds about twice the delay of sdfxtp.
set synth_dont_use {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__edfxtp_* sky130_fd_sc_hd__edfxbp_*}

# FLOORPLAN
# The outline was fixed at RTL freeze from 46% utilization in a 1.5:1 rectangle.
set die_width 2622.46
set die_height 1748.96
set core_margin_x 15.18             ;# die to core, 33 sites
set core_margin_y 10.88             ;# die to core, 4 rows
set macro_channel 60.0
set macro_top_grid 6.9              ;# SRAM top edges on this grid, plus the offset
set macro_top_offset 0.5            ;# less than the 0.62 um by which the SRAM obstructions stay inside the outline
set keepout_size 200.0
set keepout_layers {met1 met2 met3}

# PINS
set pin_layer_side met3
set pin_layer_bottom met2
set clock_pin_layer met4

# POWER GRID
set rail_width 0.48
set strap4_width 1.6
set strap4_pitch 110.4              ;# 120 met4 tracks, leaves room for trunks
set strap5_width 3.2
set strap5_pitch 108.8
set tap_distance 14

# PLACEMENT
set signal_layers {met2 met3}
set clock_layers {met3 met4}
# 420,000 um2 of cells after repair in a central band of 2.05 mm2: at 0.55 the placer packed them into a
# third of the band and global routing overflowed there at 13% average use, so the target spreads them over
# about two thirds.
set place_density 0.30
set sram_cell_gap 3.0               ;# beyond the SRAM grid's 2 um halo, so every row keeps its rails
set min_routing_layer met1
set max_routing_layer met4
