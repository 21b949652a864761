# ============================================================================
# handoff_views.tcl : LEF, Liberty and SPEF of the final layout
# ============================================================================

read_db $::env(LAYOUT_IN)
foreach library $::env(LAYOUT_LIBS) {
  read_liberty $library
}
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
source $::env(LAYOUT_RC)

set out    $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_CORNER)

# Parasitics
extract_parasitics -ext_model_file $::env(LAYOUT_RCX)
write_spef $out/srch_$corner.spef
read_spef $out/srch_$corner.spef

# Timing view of one corner, from constraints without driving cells, since
# the model would count the driver into every arc
write_timing_model -library_name srch_$corner $out/srch_$corner.lib

# Abstract, once
if {![file exists $out/srch.lef]} {
  write_abstract_lef -bloat_occupied_layers $out/srch.lef
}
