# Bussum-SRCH sign-off limits of the 90 MHz grade (base revision): the
# specification's limits with the core clock at 90 MHz

kind = "block"
kit  = "sky130hd"

# planned size: a ceiling of twice the 36,000-cell estimate
cells = 72000

[limits]
ir_drop_pct = 3.0

[power]
macro_mw."sky130_sram_2kbyte_1rw1r_32x512_8" = 3.0
# the workload case made for the grade's clock (the specification's cases
# come from the model at 13.333 ns)
workload = "test=workload_90"

[routing]
top_layer        = "met4"
top_supply_layer = "met5"

# Clocks by mode: the core clock at 90 MHz; the sample clock, scan shift,
# uncertainty and port budgets as the specification gives them. Each crossing
# between clk and smp_clk is bounded by at most one clk period.

[timing]
max_delay_ns = 11.111

[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 11.111
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name           = ["smp_clk"]
modes          = ["func"]
period_ns      = 130.208
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 50.0
uncertainty_ns = [0.05, 0.4]

# Port budgets by interface and mode

[[timing.port]]
name   = ["clk", "smp_clk"]
driver = "sky130_fd_sc_hd__clkbuf_8"

[[timing.port]]
name      = ["s_axis_*", "m_axis_*"]
modes     = ["func"]
input_ns  = [0.0, 5.3]
output_ns = [0.0, 5.3]

[[timing.port]]
name     = ["smp_i*", "smp_q*", "smp_valid"]
modes    = ["func"]
input_ns = [0.0, 55.0]
against  = "pin"

[[timing.port]]
name      = ["scan_*"]
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name      = ["*"]
input_ns  = [0.0, 5.3]
output_ns = [0.0, 5.3]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 20.0

# Throughput, from the workload run's FIGURE lines

[[goal]]
figure = "bench_group_cycles"
max    = 2300

# 4,500 cycles at 8 despreaders per generator, scaling inversely
[[goal]]
figure = "path_cycles_at_8"
value  = "bench_path_cycles * bench_desp_per_gen / 8"
max    = 4500

# Outline fixed at RTL freeze: a die of 2,707.56 x 1,683.68 um, sized for the
# final revision's cells at 47% utilization
[[goal]]
figure = "die_area_um2"
max    = 4558700

# Power budget of the 90 MHz grade: the whole workload run at tt_025C_1v80 on
# the routed netlist. The 75 MHz grade's 80.0 mW holds 27.0 mW of SRAM
# estimate (nine macros at 3.0 mW), which stays; the rest scales with the
# clock: 27.0 + 1.2 x (80.0 - 27.0) = 90.6 mW
[[goal]]
figure = "power_mw"
max    = 90.6
