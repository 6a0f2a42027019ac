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

# Settings that the router keeps in the design, set once it is read. Each
# port keeps the lone buffer behind it, which repair otherwise takes out
# where that pays (top run r53: beam_ready's buffer replaced by logic,
# which the specification's port-buffer rule fails).
proc pnr_design_settings {} {
  set_opt_config -keep_port_buffers 1
}

# Rounds of repair on the drawn wires: each round extracts with the given
# rules, repairs, routes again and undoes a round that ends worse.
proc repair_on_routes {rounds hold_margin rules} {
  repair_routed_timing -rounds $rounds -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules]
}

# Open nets of a routed database for the flow gate: one line for each net
# and kind of fault (open, dead-end, loop). Returns the count of faults
# that check_wiring gives, and stops on a line that does not parse.
proc report_open_nets {file} {
  set names {Open open DeadEnd dead-end Loop loop}
  with_output_to_variable text {set count [check_wiring -verbose]}
  set faults {}
  set listed 0
  foreach line [split $text \n] {
    if {[string trim $line] eq "" || [string match {\[INFO *} $line]} continue
    if {![regexp {^(\w+) (\S+) \S+ \([-0-9.]+, [-0-9.]+\)$} $line -> kind net]} {
      error "check_wiring printed '$line'"
    }
    incr listed
    set kind [expr {[dict exists $names $kind] ? [dict get $names $kind] : [string tolower $kind]}]
    dict set faults "$kind $net" 1
  }
  if {$listed != $count} {
    error "check_wiring counted $count faults and listed $listed"
  }
  set out [open $file w]
  puts -nonewline $out [join [lmap fault [dict keys $faults] {string cat $fault \n}] ""]
  close $out
  return $count
}
