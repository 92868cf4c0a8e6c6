# ----------------------------------------------------------------------------
# pdn.tcl
# Power grid of Metal1 rails, Metal5 and TopMetal1 straps
# ----------------------------------------------------------------------------

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================

# The block's supply pins are its TopMetal1 straps, which the chip top joins
# from TopMetal2.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1

add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5    -width 2.20 -pitch 37.80 -spacing 16.70 -offset 9.45
add_pdn_stripe -grid core -layer TopMetal1 -width 2.20 -pitch 75.60 -spacing 35.60 -offset 13.60 \
  -extend_to_boundary

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# ============================================================================
# SRAMs
# ============================================================================

# The SRAM supply pins run upright on Metal4 across the macro. The core
# grid's Metal5 straps cross them, so the macro grid only adds the vias.
define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
add_pdn_connect -grid sram -layers {Metal4 Metal5}
