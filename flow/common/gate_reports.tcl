# ============================================================================
# gate_reports.tcl  Flow gate reports of a finished level
# ============================================================================

set database $::env(GATE_DB)
set sdc      $::env(GATE_SDC)
set reports  $::env(GATE_REPORTS)
set stage    [file rootname [file tail $database]]
file mkdir $reports

proc write_report {name text} {
  set file [open $::reports/$::stage.$name.rpt w]
  puts -nonewline $file $text
  close $file
}

proc give_up {text} {
  puts "GATE REPORTS FAIL: $text"
  exit 1
}

# ----------------------------------------------------------------------------
# Libraries and database
# ----------------------------------------------------------------------------

foreach library $::env(GATE_LIBS) {
  read_liberty $library
}
read_db $database
source $::env(PNR_HOOK)

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The reader only warns on a name that matches nothing, so all that it
# prints is kept for the gate to count. Clocks are propagated, as in every
# stage after the tree.
set ::clock_tree_built 1
if {[catch {with_output_to_variable text [list read_sdc $sdc]} message]} {
  give_up "read_sdc $sdc: $message"
}
write_report sdc $text

if {[catch {with_output_to_variable text {check_setup -verbose -unconstrained_endpoints}} message]} {
  give_up "check_setup: $message"
}
write_report check_setup $text

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# The check ends in an error when it finds faults, after listing them with
# an error line that the gate counts. An error without that line is a
# failure of the session itself.
if {[catch {with_output_to_variable text {check_placement -verbose}} message]
    && ![regexp -line {^\[ERROR } $text]} {
  give_up "check_placement: $message"
}
write_report placement $text

# ----------------------------------------------------------------------------
# Open nets
# ----------------------------------------------------------------------------

# The router's own open-net check, one line for each net and kind of fault
if {[catch {set count [report_open_nets $reports/$stage.wiring.rpt]} message]} {
  give_up "open nets: $message"
}

puts "gate reports of $database in $reports: $count wiring faults"
