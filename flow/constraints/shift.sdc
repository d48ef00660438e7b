# CORNER
set role $::env(SIGNOFF_ROLE)
set aging [expr {$role eq "slow" ? 1.08 : 1.0}]

# CLOCKS
# The tester drives all three clock pins at the shift rate with aligned edges.
create_clock -name clk_core -period 50.0 [get_ports clk_core]
create_clock -name clk_reg -period 50.0 [get_ports clk_reg]
create_clock -name clk_sample -period 50.0 [get_ports clk_sample]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# TEST PINS
# Shift mode: reset synchronizers bypassed, every scan flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# DERATES
# The slow corner adds 8% to every late cell delay for end-of-life aging. The SRAMs have a typical view only
# and take 10% instead of 5%.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay [expr {1.05 * $aging}]
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_*]
set_timing_derate -late -cell_delay [expr {1.10 * $aging}] [get_lib_cells */sky130_sram_*]

# ELECTRICAL
set_max_transition 0.75 [current_design]
set_max_transition -clock_path 0.4 [all_clocks]

# The kit view limits SRAM address and mask pins to 0.04 ns, which no cell reaches. Each is driven by its own
# register beside the macro. An SDC can't limit a pin, so they are held to the data limit above.

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set reg_clock [at_mean_arrival clk_reg]
set sample_clock [at_mean_arrival clk_sample]

# SCAN PINS
# Each chain's pins are timed against its own domain's clock: chains 0 to 5 clk_core, chain 6 clk_reg and
# chain 7 clk_sample.
set core_chains [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set core_chain_ends [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_input_delay {*}$core_clock -max 20.0 $core_chains
set_input_delay {*}$core_clock -min 0.0 $core_chains
set_output_delay {*}$core_clock -max 20.0 $core_chain_ends
set_output_delay {*}$core_clock -min 0.0 $core_chain_ends
set_input_delay {*}$reg_clock -max 20.0 [get_ports {scan_in[6]}]
set_input_delay {*}$reg_clock -min 0.0 [get_ports {scan_in[6]}]
set_output_delay {*}$reg_clock -max 20.0 [get_ports {scan_out[6]}]
set_output_delay {*}$reg_clock -min 0.0 [get_ports {scan_out[6]}]
set_input_delay {*}$sample_clock -max 20.0 [get_ports {scan_in[7]}]
set_input_delay {*}$sample_clock -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$sample_clock -max 20.0 [get_ports {scan_out[7]}]
set_output_delay {*}$sample_clock -min 0.0 [get_ports {scan_out[7]}]

# FUNCTIONAL PINS
# Held by the tester during shift, and given the same budgets as in functional mode.
set samples [get_ports {smp_data[*] smp_valid sample_rst_n}]
set_input_delay {*}$sample_clock -max 25.0 $samples
set_input_delay {*}$sample_clock -min 0.0 $samples

set stream [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser*}]
set_output_delay {*}$core_clock -max 6.0 $stream
set_output_delay {*}$core_clock -min 0.0 $stream
set_input_delay {*}$core_clock -max 5.6 [get_ports {m_axis_tready core_rst_n}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {m_axis_tready core_rst_n}]

set bus_inputs [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready reg_rst_n}]
set bus_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid irq_lock irq_frame}]
set_input_delay {*}$reg_clock -max 11.0 $bus_inputs
set_input_delay {*}$reg_clock -min 0.0 $bus_inputs
set_output_delay {*}$reg_clock -max 11.0 $bus_outputs
set_output_delay {*}$reg_clock -min 0.0 $bus_outputs

# RESETS
# The tester holds every reset still during shift, so a reset pin has no removal check here, only a bound
# that keeps its wire within the shift period. In functional mode the same pins are released through
# their synchronizers.
set_max_delay -ignore_clock_latency 45.0 -from [get_ports {core_rst_n reg_rst_n sample_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n sample_rst_n}]

# CROSSINGS
# The three clocks come from one tester clock during shift, but scan_en selects every flop's scan input,
# so the functional paths between the sample domain and the others carry no data and get no hold check,
# as in functional mode. No chain crosses between domains.
set_false_path -hold -from [get_clocks clk_sample] -to [get_clocks {clk_core clk_reg}]
set_false_path -hold -from [get_clocks {clk_core clk_reg}] -to [get_clocks clk_sample]

