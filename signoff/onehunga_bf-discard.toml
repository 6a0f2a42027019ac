# ============================================================================
# onehunga_bf-discard.toml  Sign-off of the top after the discard-counter ECO
# ============================================================================

include = ["signoff/onehunga_bf.limits.toml", "signoff/onehunga_bf.common.toml"]
design = "build/onehunga_bf-discard/design.json"
patience = 4

[files]
synth = "build/onehunga_bf-discard/synth/onehunga_bf.v"
def   = "build/onehunga_bf-discard/final/onehunga_bf.def"
gds   = "build/onehunga_bf-discard/final/onehunga_bf.gds"

# The routed base is the start. The new registers are new clock sinks, and
# the four that they replace (the loader's toggles and the control side's
# last-seen bits) are removed sinks.
[frozen]
start  = "build/onehunga_bf/final/onehunga_bf.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the discard counters are a functional ECO on the routed base top"
except = [
  "u_control_regs.header_discards_q*", "u_control_regs.orphan_drops_q*",
  "u_control_regs.header_seen_q*", "u_control_regs.orphan_seen_q*",
  "u_element_loader.loader_header_error_*", "u_element_loader.loader_orphan_error_*",
]

# ECO targets. The two synthesized netlists differ by 1,461 cells (937
# added, 524 gone, buffers not counted), as the cone report of the ECO
# stage gives it.
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "eco_cells"
value  = "cells_added + cells_removed"
max    = 2922
