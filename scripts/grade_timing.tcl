# ============================================================================
# grade_timing.tcl : every failing endpoint of a routed layout at one corner
# ============================================================================
#
# Reads a routed DEF with its LEFs, one corner's libraries and that corner's
# parasitics, applies one mode's constraints with propagated clocks, and
# writes, for every endpoint whose worst setup path fails (or has less slack
# than LAYOUT_SLACK), that path in full with input pins, fan-out, load and
# slew. scripts/path_classes.py sorts them
# into classes.
#
# Environment: LAYOUT_LEFS (technology LEF first), LAYOUT_IN (DEF),
# LAYOUT_LIBS (Liberty files), LAYOUT_SPEF (parasitics) or LAYOUT_RCX
# (extraction rules), LAYOUT_SDC (constraints), LAYOUT_REPORT (output),
# LAYOUT_PATHS (endpoints at most, 5000 unless set), LAYOUT_MIN (1 to report
# hold paths in place of setup paths).

foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_IN)
foreach library $::env(LAYOUT_LIBS) {
  read_liberty $library
}
set ::clock_tree_built 1

# the sign-off's parasitics where given, else the layout's own extraction
if {[info exists ::env(LAYOUT_SPEF)]} {
  read_spef $::env(LAYOUT_SPEF)
} else {
  set spef [file rootname $::env(LAYOUT_REPORT)].spef
  extract_parasitics -ext_model_file $::env(LAYOUT_RCX)
  write_spef $spef
  read_spef $spef
}

# The port budgets count from the clock arrival of a register that the
# parasitics place, so the constraints come after them.
read_sdc $::env(LAYOUT_SDC)

set slack 0.0
if {[info exists ::env(LAYOUT_SLACK)]} {
  set slack $::env(LAYOUT_SLACK)
}

set paths 5000
if {[info exists ::env(LAYOUT_PATHS)]} {
  set paths $::env(LAYOUT_PATHS)
}
set delay max
if {[info exists ::env(LAYOUT_MIN)] && $::env(LAYOUT_MIN)} {
  set delay min
}

set report $::env(LAYOUT_REPORT)
report_worst_slack -max > $report
report_worst_slack -min >> $report
report_tns >> $report
report_checks -path_delay $delay -group_path_count $paths -endpoint_path_count 1 \
  -slack_max $slack -fields {input_pin fanout cap slew} -digits 3 >> $report

# SRAM read paths, which have half a period from the falling edge of clk0
set sram_clocks [get_pins -quiet -hierarchical */clk0]
if {[llength $sram_clocks]} {
  report_checks -path_delay max -from $sram_clocks -group_path_count 9 -endpoint_path_count 1 \
    -format end > [file rootname $report]_sram.txt
}
puts "GRADE TIMING DONE"
