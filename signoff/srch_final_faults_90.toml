# ============================================================================
# srch_final_faults_90.toml : interface fault cases and link testbench, final
# ============================================================================

# make bench-faults, link-bench and capture-bench run design and bench from
# this configuration, each on a description that it writes into the build
# folder (bench = faults, link or capture).
include = ["signoff/srch_final_90.limits.toml"]
name    = "srch_final_faults_90-$bench"
design  = "build/final/design_$bench.json"

[vars]
bench = "faults"

[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef   = "build/final/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["build/final/tree/tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "The chains are swapped and stitched in the layout flow, so the RTL ties scan_out low and leaves scan_in unread. scan_en is held low, as in operation."
