# ============================================================================
# export.tcl : DEF and netlist of a saved layout
# ============================================================================

read_db $env(LAYOUT_IN)

write_def $env(LAYOUT_OUT).def
write_verilog $env(LAYOUT_OUT).v
