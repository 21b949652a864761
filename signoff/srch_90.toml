# ============================================================================
# srch_90.toml : 90 MHz grade sign-off, base
# ============================================================================

# The supply feed points are generated from the routed DEF by
# scripts/power_sources.py (make power-sources).
include = ["signoff/srch_90.limits.toml", "signoff/srch_sources.toml"]
design  = "design.json"

[files]
synth = "build/flow/results/synth/srch.v"
def   = "build/flow/final/srch.def"
gds   = "build/flow/final/srch.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/srch_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/srch_shift.sdc"]


# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------

# The layout was made with the flow's copy of the LEF, which adds an antenna
# gate area to every input pin.
[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef   = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

[[timing.macro_pin]]
name   = ["u_ram_*.u_macro/addr0*", "u_ram_*.u_macro/wmask0*", "u_ram_*.u_macro/addr1*"]
reason = "The SRAM Liberty sets 0.04 ns on its address and mask pins, which no sky130_fd_sc_hd cell meets at the slow corner, so these pins are held to the SDC's 0.75 ns limit (design review finding 14)."

# ----------------------------------------------------------------------------
# Benches beside the design's
# ----------------------------------------------------------------------------

# The cases of the grade alone, and the configuration link's acceptance
# while reports wait (make bench-faults and make link-bench run them alone)
[[extra_bench]]
top      = "srch_tb"
files    = ["tb/srch_tb.sv"]
plusargs = ["+test=abort_capture_90", "+test=jobs_first_90", "+test=latch_step_90", "+test=capture_zero_90",
            "+test=capture_one_90", "+test=code_groups_low_90", "+test=code_groups_high_90"]

[[extra_bench]]
top      = "link_tb"
files    = ["tests/link_tb.sv"]
plusargs = ["+hold=400 +slow=16", "+part=queue"]

# Capture start against sample B and the round's capture (make capture-bench
# runs it alone)
[[extra_bench]]
top      = "capture_tb"
files    = ["tests/capture_tb.sv"]
plusargs = ["+part=timing", "+part=round", "+part=window"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "The chains are swapped and stitched in the layout flow, so the RTL ties scan_out low and leaves scan_in unread. scan_en is held low, as in operation: the RTL reads it only as the clock gates' test enable, which shift mode raises."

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
# Hand-off views
# ----------------------------------------------------------------------------

# The abstract and the Liberty models that chip integration takes, committed
# by make handoff-commit and compared with those that make handoff just built
[[rebuilt]]
committed = "views/base/srch.lef"
built     = "build/flow/handoff/srch.lef"

[[rebuilt]]
committed = "views/base/srch_*.lib"
built     = "build/flow/handoff/srch_*.lib"
