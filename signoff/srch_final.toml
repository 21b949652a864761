# ============================================================================
# srch_final.toml : sign-off configuration of the final revision
# ============================================================================

# The supply feed points are generated from the routed DEF by
# scripts/power_sources.py (make power-sources REVISION=final). The design
# description is the patched copy's, written by make with every path named
# from the project's root.
include = ["signoff/srch_final.limits.toml", "signoff/srch_final_sources.toml"]
design  = "build/final/design.json"

[files]
synth = "build/final/flow/results/synth/srch.v"
def   = "build/final/flow/final/srch.def"
gds   = "build/final/flow/final/srch.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/srch_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/srch_shift.sdc"]

[timing]
max_delay_ns = 13.333

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------

# The layout was made with the flow's copy of the LEF, which adds an antenna
# gate area to every input pin.
[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef   = "build/final/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["build/final/tree/tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

[[timing.macro_pin]]
name   = ["u_ram_*.u_macro/addr0*", "u_ram_*.u_macro/wmask0*", "u_ram_*.u_macro/addr1*"]
reason = "The SRAM Liberty sets 0.04 ns on its address and mask pins, which no sky130_fd_sc_hd cell meets at the slow corner, so these pins are held to the SDC's 0.75 ns limit (design review finding 14)."

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "The chains are swapped and stitched in the layout flow, so the RTL ties scan_out low and leaves scan_in unread."

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_smp_if.wr_gray", "u_smp_if.rd_gray"]
reason = "Gray-coded pointers of the sample FIFO, of which one bit changes on each write or read, taken by two-stage synchronizers in the other domain"

[[crossing]]
scheme = "qualified"
from   = ["u_smp_if.fifo_mem"]
reason = "FIFO words, read only at entries that the synchronized write pointer shows as written, and held until the synchronized read pointer frees them"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "smp_rst_n"]
to     = ["u_smp_if.u_wr_reset_sync.*", "u_smp_if.u_rd_reset_sync.*"]
modes  = ["func"]
reason = "Either reset pin clears the whole FIFO, so both are asserted into each side at once and released by that side's own reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_reset_sync.*"]
modes  = ["func"]
reason = "The core reset is asserted at once and released by its own synchronizer on clk"

[[crossing]]
scheme = "synchroniser"
from   = ["smp_rst_n"]
to     = ["u_smp_if.u_restart_sync.*"]
reason = "The sample reset is brought into clk as a level by the restart synchronizer, which restarts the time base"

# ----------------------------------------------------------------------------
# Frozen layers
# ----------------------------------------------------------------------------

# Release 1.2 is a metal change of release 1.1's layout of this revision
# (flow/metal.mk). The start is release 1.1's final DEF of the final revision,
# which make start rebuilds from the repository's history. The check fails any
# change of wires, vias or fill on a listed layer, so the list names the masks
# that the change leaves as they were: via4 and met5. It draws anew on li1 to
# met4 and their cuts (the way into each tie's li1 output, the changed nets,
# and the metal fill around them); the layers below li1 are held by
# base_layers. Each SRAM's clk1 is a clock pin, so the tree's check prints its
# move from LO to HI, the change itself, as a change of that sink; the nine
# SRAMs are listed under except for it. make compare-cells compares the cells,
# places and orientations of both layouts, the SRAMs' too. That the ports,
# pins, pin order and outline equal the base's is shown by make pin-table on
# the two changed layouts (doc/pins.rst).
[frozen]
start  = "build/release_1_1/build/final/flow/final/srch.def"
keep   = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["via4", "met5"]
except = ["u_ram_buf0.u_macro",
          "u_ram_buf1.u_macro",
          "u_ram_prf0.u_macro",
          "u_ram_prf1.u_macro",
          "u_ram_psc0.u_macro",
          "u_ram_psc1.u_macro",
          "u_ram_psc2.u_macro",
          "u_ram_ssc0.u_macro",
          "u_ram_ssc1.u_macro"]
reason = "Release 1.2 ties each SRAM's clk1 high in metal alone (design review finding 28): its cells, fill cells, clock tree, ports, pins and outline are release 1.1's, only the nets of the change are routed again, and the excepted SRAMs are the nine whose clk1, a clock pin that a tie cell holds, moves from LO to HI."

# ----------------------------------------------------------------------------
# Antenna-2 figures
# ----------------------------------------------------------------------------

# Diversity run of the bench, with the bounds that the plan derives in
# section 12.3
[[goal]]
figure = "bench_antenna2_missed_flags"
max    = 0

[[goal]]
figure = "bench_antenna2_false_flags"
max    = 0

[[goal]]
figure = "bench_antenna2_offset_min_db"
min    = 8.0

[[goal]]
figure = "bench_antenna2_offset_max_db"
max    = 12.2

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# The abstract and the Liberty models that chip integration takes, committed
# by make handoff-commit and compared with those that make handoff just built
[[rebuilt]]
committed = "views/final/srch.lef"
built     = "build/final/flow/handoff/srch.lef"

[[rebuilt]]
committed = "views/final/srch_*.lib"
built     = "build/final/flow/handoff/srch_*.lib"
