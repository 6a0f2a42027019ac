# ============================================================================
# pnr_eco_hook.tcl  Router settings of the functional ECO's repair
# ============================================================================

# Sourced by the functional ECO stage alone, after tools/pnr_hook.tcl, so
# that the base top's stages do not depend on it. The ECO's new cells are
# few against the die, so repair may spend more area for each unit of
# slack than in the base flow (ECO run e13: the first timing round stopped
# at -0.854 ns, with the message that further steps gained less than they
# cost at the default ratio).
proc pnr_eco_settings {} {
  set_opt_config -area_per_period 20
}
