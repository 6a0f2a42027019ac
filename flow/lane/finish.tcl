# ============================================================================
# finish.tcl  Lane fill, extraction, final timing and hand-off views
# ============================================================================

set stage_input route
set clock_tree_built 1
source flow/lane/setup.tcl

set out $build/final
file mkdir $out

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement -verbose

# The database and DEF are written before extraction, which drops the
# router's patches. Sign-off reads the DEF in the hand-off folder.
save_stage final
write_def $out/$design.def

# ----------------------------------------------------------------------------
# Extraction and final timing
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $rc_rules
write_spef $out/$design.spef
read_rc_corners $out/$design.spef

report_stage final 50
report_clock_spread final
foreach corner $session_corners {
  report_checks -path_delay max -corner $corner -group_path_count 10 -digits 3 \
    > $build/reports/final.setup.$corner.rpt
  report_checks -path_delay min -corner $corner -group_path_count 10 -digits 3 \
    > $build/reports/final.hold.$corner.rpt
}

# ----------------------------------------------------------------------------
# Power and static IR drop
# ----------------------------------------------------------------------------

# The grid is fed over all its TopMetal1 pins, and the inputs toggle in one
# cycle of ten, until a workload gives the activity.
set_power_activity -input -activity 0.1
report_power -corner slow > $build/reports/final.power.rpt
set ir [open $build/reports/final.ir.rpt w]
foreach net {VDD VSS} {
  with_output_to_variable text {analyze_power_grid -net $net -corner slow}
  puts $ir $text
}
close $ir

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

write_verilog $out/$design.v
write_verilog -include_pwr_gnd $out/$design.pwr.v
write_sdc $out/$design.sdc
write_abstract_lef -bloat_occupied_layers $out/$design.lef

# The abstract's supply pins keep only the TopMetal1 straps, which the top's
# grid joins. The Metal1 rail ends at the outline are fed inside the lane,
# and as pins they would read at the top as metal that no wire feeds.
set file [open $out/$design.lef]
set lines [split [read $file] \n]
close $file
set kept {}
set supply ""
set skip 0
foreach line $lines {
  if {[regexp {^\s*PIN (VDD|VSS)\s*$} $line -> supply]} {
    set skip 0
  } elseif {$supply ne "" && [regexp "^\\s*END $supply\\s*\$" $line]} {
    set supply ""
    set skip 0
  } elseif {$supply ne "" && [regexp {^\s*LAYER (\S+)} $line -> layer]} {
    set skip [expr {$layer ne "TopMetal1"}]
  } elseif {$supply ne "" && [regexp {^\s*END\s*$} $line]} {
    set skip 0
  }
  if {!$skip} {
    lappend kept $line
  }
}
set file [open $out/$design.lef w]
puts -nonewline $file [join $kept \n]
close $file
