# ============================================================================
# ports.tcl  Hold buffers on the paths through the ports
# ============================================================================

# Hold repair pads the paths from input ports past what hold needs, and a
# partition's share of such a path leaves no room for that. The buffers that
# hold repair put between an input port and its register are taken out,
# nearest the register first, while the path misses the setup target and
# the hold slack left stays at least_hold or more. A port buffer that
# repair turned into a delay cell goes back to port_cell on the same
# condition, and other port buffers stay.
proc trim_input_hold {least_hold setup_target port_cell} {
  set removed 0
  set resized 0
  foreach port [all_inputs -no_clocks] {
    foreach end [get_fanout -from $port -endpoints_only] {
      lassign [hold_buffers_before $end] buffers port_buffer
      foreach buffer $buffers {
        if {[get_property $end slack_max] >= $setup_target} break
        set delay [buffer_min_delay $buffer]
        if {[get_property $end slack_min] - $delay < $least_hold} break
        remove_buffers [list $buffer]
        incr removed
      }
      if {$port_buffer eq "" || [get_property $end slack_max] >= $setup_target} continue
      set master [get_property [get_lib_cells -of_objects [get_cells $port_buffer]] name]
      if {![string match sg13g2_dlygate* $master]} continue
      replace_cell [get_cells $port_buffer] $port_cell
      if {[get_property $end slack_min] < $least_hold} {
        replace_cell [get_cells $port_buffer] $master
      } else {
        incr resized
      }
    }
  }
  puts "trim_input_hold: $removed hold buffers removed, $resized port buffers resized"
  return $removed
}

# Hold buffers in a row ahead of a register pin, the nearest first, on both
# sides of the port buffer, and the port buffer itself
proc hold_buffers_before {pin} {
  set block [ord::get_db_block]
  set buffers {}
  set port_buffer ""
  lassign [split [get_full_name $pin] /] inst_name pin_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  while 1 {
    set net [$iterm getNet]
    if {$net eq "NULL"} break
    set driver [lindex [lmap it [$net getITerms] {expr {[$it isOutputSignal] ? $it : [continue]}}] 0]
    if {$driver eq ""} break
    set inst [$driver getInst]
    set name [$inst getName]
    if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} break
    if {[string match input* $name] && $port_buffer eq ""} {
      set port_buffer $name
    } elseif {[string match hold* $name]} {
      lappend buffers $name
    } else {
      break
    }
    set iterm [$inst findITerm A]
  }
  return [list $buffers $port_buffer]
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

# Hold repair at the SRAM's margin also pads the paths from the output
# registers to the output ports, whose hold check needs far less, and each
# such buffer takes about 0.2 ns of the lane's output share at the slow
# corner. The buffers between an output port and its port buffer are taken
# out, nearest the port first, while the hold slack left at the port stays
# at least_hold or more. A port buffer that repair turned into a delay cell
# goes back to port_cell on the same condition.
proc trim_output_hold {least_hold port_cell} {
  set block [ord::get_db_block]
  set removed 0
  set resized 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] ne "SIGNAL"} continue
    set port [get_ports [$bterm getName]]
    while 1 {
      set net [$bterm getNet]
      if {$net eq "NULL"} break
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} break
      set name [$driver getName]
      set master [[$driver getMaster] getName]
      if {[string match output* $name] && [string match sg13g2_dlygate* $master]} {
        replace_cell [get_cells $name] $port_cell
        if {[get_property $port slack_min] < $least_hold} {
          replace_cell [get_cells $name] $master
        } else {
          incr resized
        }
        break
      }
      if {![string match hold* $name] || ![regexp {^sg13g2_(buf|dlygate)} $master]} break
      if {[get_property $port slack_min] - [buffer_min_delay $name] < $least_hold} break
      remove_buffers [list $name]
      incr removed
    }
  }
  puts "trim_output_hold: $removed hold buffers removed, $resized port buffers resized"
  return $removed
}
