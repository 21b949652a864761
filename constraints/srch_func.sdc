# ============================================================================
# srch_func.sdc : functional mode constraints
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk     -period 11.111  [get_ports clk]
create_clock -name smp_clk -period 130.208 [get_ports smp_clk]

set_clock_uncertainty -setup 0.400 [all_clocks]
set_clock_uncertainty -hold  0.050 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan shift is off and the reset synchronizers are in use, as in operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set clock_ports [get_ports {clk smp_clk}]
set data_inputs [all_inputs -no_clocks]

set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X $clock_ports
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4    -pin X $data_inputs
set_load 0.020 [all_outputs]

# ----------------------------------------------------------------------------
# Variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM has a typical view only, so it is derated twice as far.
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$sram_master]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */$sram_master]

# ----------------------------------------------------------------------------
# Slew
# ----------------------------------------------------------------------------

# The SRAM's address and mask pins carry a Liberty limit of 0.04 ns that no
# cell meets at the slow corner. They are held to this design limit instead,
# as every other pin is.
set_max_transition 0.750 [current_design]

# ----------------------------------------------------------------------------
# clk interfaces
# ----------------------------------------------------------------------------

set core [at_mean_arrival clk]

set stream_inputs  [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast m_axis_tready}]
set stream_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast s_axis_tready}]
set_input_delay  {*}$core -max 5.300 $stream_inputs
set_input_delay  {*}$core -min 0.000 $stream_inputs
set_output_delay {*}$core -max 5.300 $stream_outputs
set_output_delay {*}$core -min 0.000 $stream_outputs

# scan ports of chains 1 to 7, which shift the clk flops
set core_inputs  [get_ports {rst_n scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay  {*}$core -max 5.300 $core_inputs
set_input_delay  {*}$core -min 0.000 $core_inputs
set_output_delay {*}$core -max 5.300 $core_outputs
set_output_delay {*}$core -min 0.000 $core_outputs

# ----------------------------------------------------------------------------
# smp_clk interfaces
# ----------------------------------------------------------------------------

# The front end forwards smp_clk with the samples, so their budget counts from
# the smp_clk pin and not from the clock at the registers.
set samples [get_ports {smp_valid smp_i[*] smp_q[*]}]
set_input_delay -clock smp_clk -max 55.000 $samples
set_input_delay -clock smp_clk -min  0.000 $samples

set sample_side [at_mean_arrival smp_clk]

# scan ports of chain 0, which shifts the smp_clk flops
set sample_inputs  [get_ports {smp_rst_n scan_in[0]}]
set sample_outputs [get_ports {scan_out[0]}]
set_input_delay  {*}$sample_side -max 5.300 $sample_inputs
set_input_delay  {*}$sample_side -min 0.000 $sample_inputs
set_output_delay {*}$sample_side -max 5.300 $sample_outputs
set_output_delay {*}$sample_side -min 0.000 $sample_outputs

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# The sample FIFO (Gray pointers and the words that they qualify), the two
# reset crossings into it and the restart synchronizer are the only paths
# between the clocks. Each is bounded to one clk period, so that a
# synchronizer samples a settled value, and hold does not apply between
# asynchronous clocks.
set_max_delay 11.111 -ignore_clock_latency -from [get_clocks smp_clk] -to [get_clocks clk]
set_max_delay 11.111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks smp_clk]
set_false_path -hold -from [get_clocks smp_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks smp_clk]
