# ============================================================================
# pdn.tcl  Top-level power grid
# ============================================================================

# ----------------------------------------------------------------------------
# Supply connections
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

# The SRAM array has its own supply pin, tied to the core supply.
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# Rails on Metal1 in the channels and gaps, TopMetal1 upright and TopMetal2
# across the whole die. TopMetal2 is the top supply layer and carries the
# pins. The VDD straps along the SRAMs' periphery bands (pdn_band_straps)
# are added only when the grid is built again ahead of global routing.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top1_width -pitch $top1_pitch \
  -offset $top1_offset -extend_to_boundary
add_pdn_stripe -grid core -layer TopMetal2 -width $top2_width -pitch $top2_pitch \
  -offset $top2_offset -extend_to_boundary
foreach y $pdn_band_straps {
  add_pdn_stripe -grid core -layer TopMetal2 -nets VDD -width $top2_width -pitch $top2_pitch \
    -offset $y -number_of_straps 1 -extend_to_boundary
}
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------

# The SRAM supply pins run upright on Metal4 across the macro. Stacked vias
# join them to the TopMetal2 straps that cross the macro, so the top lays no
# supply strap below TopMetal1.
define_pdn_grid -name sram -macro -cells $sram -grid_over_boundary
add_pdn_connect -grid sram -layers {Metal4 TopMetal2}

# ----------------------------------------------------------------------------
# Lanes
# ----------------------------------------------------------------------------

# A lane brings its own grid up to TopMetal1 pins, and the top's TopMetal2
# straps pass over it, so only the vias between the two are added.
define_pdn_grid -name lane -macro -cells $lane -grid_over_boundary
add_pdn_connect -grid lane -layers {TopMetal1 TopMetal2}

pdngen
