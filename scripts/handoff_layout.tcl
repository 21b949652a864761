# ============================================================================
# handoff_layout.tcl : database of the final DEF for the timer
# ============================================================================

foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
read_def $::env(HANDOFF_DEF)
write_db $::env(HANDOFF_ODB)
