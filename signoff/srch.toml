# ============================================================================
# srch.toml : sign-off configuration of the base revision
# ============================================================================

include = "signoff/srch.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/results/synth/srch.v"
def   = "build/flow/results/final/srch.def"
gds   = "build/flow/results/final/srch.gds"

# Modes

[[mode]]
name = "func"
sdc  = ["constraints/srch_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/srch_shift.sdc"]

[timing]
max_delay_ns = 13.333

# Memories

[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]
