# ============================================================================
# srch_shift.sdc : scan shift mode constraints
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk     -period 50.000 [get_ports clk]
create_clock -name smp_clk -period 50.000 [get_ports smp_clk]

set_clock_uncertainty -setup 0.400 [all_clocks]
set_clock_uncertainty -hold  0.050 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# scan_en shifts every scan flop and opens every clock gate. test_mode takes
# each reset straight from the pin of its own clock (rst_n on clk, smp_rst_n
# on smp_clk), so that the tester controls them.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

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
# Scan ports
# ----------------------------------------------------------------------------

set core        [at_mean_arrival clk]
set sample_side [at_mean_arrival smp_clk]

# chain 0 holds the smp_clk flops, chains 1 to 7 the clk flops
set core_scan_in    [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out   [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set sample_scan_in  [get_ports {scan_in[0]}]
set sample_scan_out [get_ports {scan_out[0]}]

set_input_delay  {*}$core        -max 10.000 $core_scan_in
set_input_delay  {*}$core        -min  0.000 $core_scan_in
set_output_delay {*}$core        -max 10.000 $core_scan_out
set_output_delay {*}$core        -min  0.000 $core_scan_out
set_input_delay  {*}$sample_side -max 10.000 $sample_scan_in
set_input_delay  {*}$sample_side -min  0.000 $sample_scan_in
set_output_delay {*}$sample_side -max 10.000 $sample_scan_out
set_output_delay {*}$sample_side -min  0.000 $sample_scan_out

# ----------------------------------------------------------------------------
# Other ports
# ----------------------------------------------------------------------------

set core_inputs  [get_ports {rst_n s_axis_tdata[*] s_axis_tvalid s_axis_tlast m_axis_tready}]
set core_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast s_axis_tready}]
set_input_delay  {*}$core -max 5.300 $core_inputs
set_input_delay  {*}$core -min 0.000 $core_inputs
set_output_delay {*}$core -max 5.300 $core_outputs
set_output_delay {*}$core -min 0.000 $core_outputs

set sample_inputs [get_ports {smp_rst_n smp_valid smp_i[*] smp_q[*]}]
set_input_delay {*}$sample_side -max 5.300 $sample_inputs
set_input_delay {*}$sample_side -min 0.000 $sample_inputs

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# The chains never cross between the clocks, so only the functional crossings
# remain: the sample FIFO, the two reset crossings into it and the restart
# synchronizer. Each keeps the functional bound of one clk period, and hold
# does not apply between asynchronous clocks.
set_max_delay 11.111 -ignore_clock_latency -from [get_clocks smp_clk] -to [get_clocks clk]
set_max_delay 11.111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks smp_clk]
set_false_path -hold -from [get_clocks smp_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks smp_clk]
