# ============================================================================
# pnr_hook.tcl  Router settings that each layout session sources
# ============================================================================

# The effort is not kept in the database, so each session sets it again.
set_effort normal

# Options of the router's own, which the flow's commands append. The tree
# builder otherwise spends skew on the data paths, and repair otherwise
# leaves the nets of ports under case analysis (scan_en) without a tree.
set ::pnr_cts_options    {}
if {[info exists ::cts_max_skew]} {
  set ::pnr_cts_options [list -max_skew $::cts_max_skew]
}
set ::pnr_repair_options [list -case_ports]

# Rounds of repair on the drawn wires: each round extracts with the given
# rules, repairs, routes again and undoes a round that ends worse.
proc repair_on_routes {rounds hold_margin rules} {
  repair_routed_timing -rounds $rounds -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules]
}
