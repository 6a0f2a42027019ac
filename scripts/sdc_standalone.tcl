#!/usr/bin/env tclsh
# ============================================================================
# sdc_standalone.tcl  Refuse SDC that sources files or computes values
# ============================================================================

if {[llength $argv] < 1} {
  puts "usage: sdc_standalone.tcl FILE.sdc ..."
  exit 2
}

set sdc_commands {
  all_clocks all_inputs all_outputs all_registers create_clock
  create_generated_clock current_design get_cells get_clocks get_lib_cells
  get_lib_pins get_nets get_pins get_ports group_path list set_case_analysis
  set_clock_gating_check set_clock_groups set_clock_latency set_clock_sense
  set_clock_transition set_clock_uncertainty set_data_check set_disable_timing
  set_driving_cell set_false_path set_fanout_load set_ideal_latency
  set_ideal_network set_input_delay set_input_transition set_load
  set_logic_dc set_logic_one set_logic_zero set_max_area set_max_capacitance
  set_max_delay set_max_fanout set_max_time_borrow set_max_transition
  set_min_delay set_min_pulse_width set_multicycle_path
  set_operating_conditions set_output_delay set_port_fanout_number
  set_propagated_clock set_resistance set_sense set_timing_derate set_units
  set_voltage set_wire_load_mode set_wire_load_model
}

proc record {name args} {
  incr ::used($name)
  return "<$name>"
}

# Each file runs command by command in an interpreter that knows only the
# SDC commands above. Everything else of Tcl is hidden there, so a source,
# a variable, an expr or a proc stops the file with the line that holds it.
proc check {path} {
  array unset ::used
  if {![file isfile $path] || [file size $path] == 0} {
    return "missing or empty"
  }
  set sdc [interp create -safe]
  foreach command [$sdc eval {info commands}] {
    $sdc hide $command
  }
  foreach command $::sdc_commands {
    $sdc alias $command record $command
  }

  set channel [open $path]
  set lines [split [read $channel] \n]
  close $channel
  set command ""
  set first 0
  set number 0
  foreach line $lines {
    incr number
    if {$command eq ""} {
      set first $number
    }
    append command $line \n
    if {![info complete $command]} continue
    if {[catch {$sdc invokehidden eval $command} message]} {
      interp delete $sdc
      return "line $first: $message"
    }
    set command ""
  }
  interp delete $sdc
  if {[string trim $command] ne ""} {
    return "line $first: command not complete at the end of the file"
  }
  foreach needed {create_clock set_input_delay set_output_delay} {
    if {![info exists ::used($needed)]} {
      return "no $needed"
    }
  }
  return ""
}

set failed 0
foreach path $argv {
  set fault [check $path]
  if {$fault eq ""} {
    set count 0
    foreach name [array names ::used] {
      incr count $::used($name)
    }
    puts "ok   $path: $count SDC commands, no source, variable or expression"
  } else {
    puts "FAIL $path: $fault"
    set failed 1
  }
}
exit $failed
