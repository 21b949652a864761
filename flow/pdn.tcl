# ============================================================================
# pdn.tcl : power grid of rails, met4 and met5 straps
# ============================================================================

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VPWR$}  -power
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VPB$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^vccd1$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VGND$}  -ground
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VNB$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard cell grid
# ----------------------------------------------------------------------------

# The met5 straps belong to the chip grid and are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins met5

add_pdn_stripe -layer met1 -width 0.48 -pitch  5.44 -offset  0.00 -followpins -grid core
add_pdn_stripe -layer met4 -width 1.60 -pitch 27.14 -offset 13.57 -grid core
add_pdn_stripe -layer met5 -width 1.60 -pitch 27.20 -offset 13.60 -grid core

add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------

# The macros' vccd1 and vssd1 rings are on met3 and met4; the met5 straps
# cross the met4 sides of the rings and join them to the block grid.
define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells sky130_sram_2kbyte_1rw1r_32x512_8 \
  -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}
