# ============================================================================
# extract.tcl  Parasitics of a routed DEF, one file per corner
# ============================================================================

# The router's own extraction reads long nets with about half the wire
# resistance that sign-off's extraction finds, so repairs and the final
# report take these files instead. The slow corner carries 12% more wire
# capacitance and the fast one 12% less, as in sign-off's max and min RC.
set lefs    $::env(EXTRACT_LEFS)
set def     $::env(EXTRACT_DEF)
set rules   $::env(EXTRACT_RULES)
set out     $::env(EXTRACT_OUT)
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

set_thread_count $threads
foreach lef $lefs {
  read_lef $lef
}
read_def $def

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rules
file mkdir $out
write_spef $out/nominal.spef

# Corner files differ from the nominal one only in their capacitance unit
set source [open $out/nominal.spef]
set text [read $source]
close $source
foreach {corner scale} {slow 1.12 fast 0.88 typ 1.0} {
  set count [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled]
  if {$count != 1} {
    error "nominal.spef: no capacitance unit line of 1 PF"
  }
  set target [open $out/$corner.spef w]
  puts -nonewline $target $scaled
  close $target
}
