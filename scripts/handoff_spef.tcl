# ============================================================================
# handoff_spef.tcl : parasitics of the final layout at one corner
# ============================================================================

read_db $::env(LAYOUT_IN)

# The technology LEF has no via resistance, so each cut gets the kit's
# value, as in the sign-off extraction.
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 $::env(HANDOFF_CORNER)
extract_parasitics -ext_model_file $::env(HANDOFF_RULES)
write_spef $::env(HANDOFF_DIR)/srch_$::env(HANDOFF_CORNER).spef
