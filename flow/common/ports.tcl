# ============================================================================
# ports.tcl  Hold buffers on the paths from input ports
# ============================================================================

# Hold repair pads the paths from input ports past what hold needs, and a
# partition's share of such a path leaves no room for that. The buffers that
# hold repair put between an input port and its register are taken out,
# nearest the register first, while the path misses the setup target and
# the hold slack left stays at least_hold or more. Port buffers stay.
proc trim_input_hold {least_hold setup_target} {
  set removed 0
  foreach port [all_inputs -no_clocks] {
    foreach end [get_fanout -from $port -endpoints_only] {
      foreach buffer [hold_buffers_before $end] {
        if {[get_property $end slack_max] >= $setup_target} break
        set delay [buffer_min_delay $buffer]
        if {[get_property $end slack_min] - $delay < $least_hold} break
        remove_buffers [list $buffer]
        incr removed
      }
    }
  }
  puts "trim_input_hold: $removed hold buffers removed"
  return $removed
}

# Hold buffers in a row ahead of a register pin, the nearest first
proc hold_buffers_before {pin} {
  set block [ord::get_db_block]
  set buffers {}
  lassign [split [get_full_name $pin] /] inst_name pin_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  while 1 {
    set net [$iterm getNet]
    if {$net eq "NULL"} break
    set driver [lindex [lmap it [$net getITerms] {expr {[$it isOutputSignal] ? $it : [continue]}}] 0]
    if {$driver eq ""} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![string match hold* [$inst getName]] || ![regexp {^sg13g2_(buf|dlygate)} $master]} break
    lappend buffers [$inst getName]
    set iterm [$inst findITerm A]
  }
  return $buffers
}

# Least delay through a buffer, over its edges and the corners
proc buffer_min_delay {name} {
  set in  [get_pins $name/A]
  set out [get_pins $name/X]
  set delays {}
  foreach edge {rise fall} {
    lappend delays [expr {[get_property $out arrival_min_$edge] - [get_property $in arrival_min_$edge]}]
  }
  return [tcl::mathfunc::min {*}$delays]
}
