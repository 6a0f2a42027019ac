# ============================================================================
# pdn.tcl  Lane power grid
# ============================================================================

set stage_input floorplan
source flow/lane/setup.tcl

set sram_name [[lindex [lmap inst [[ord::get_db_block] getInsts] {
  expr {[[$inst getMaster] isBlock] ? $inst : [continue]}
}] 0] getName]

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard cell grid
# ----------------------------------------------------------------------------

# Rails on Metal1 and upright TopMetal1 straps, which are the lane's supply
# pins. Horizontal Metal5 straps over the rails were refused by the grid
# builder (it found Metal1 channels that it could not join), so Metal5 serves
# the SRAM alone.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top1_width -pitch $top1_pitch \
  -offset $top1_offset -spacing $top1_spacing
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------

# The SRAM's supplies are upright Metal4 stripes: VDD! on the pin side,
# VDDARRAY! over the array and VSS! throughout. Metal5 straps at a close
# pitch cross all three.
define_pdn_grid -name sram -macro -instances $sram_name -halo $sram_halo -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
  -offset $sram_strap_offset -spacing $sram_strap_spacing
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

save_stage pdn
