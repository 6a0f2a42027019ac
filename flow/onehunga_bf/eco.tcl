# ============================================================================
# eco.tcl  Timing repair on the routed top with extracted parasitics
# ============================================================================

set stage_input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "fill"}]
set stage_output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "final"}]
set clock_tree_built 1

# A round may repair in another mode of the constraints (ECO_MODE). The last
# round takes scan shift, which times the inputs of the control interface
# on clk and leaves their hold narrower than in function (top run r56:
# -0.018 ns at u_control_regs.ar_addr_q[9] in shift at the fast corner,
# +0.044 ns in function). Setup in shift has over 15 ns in hand, so that
# round adds hold buffers alone.
if {[info exists ::env(ECO_MODE)] && $::env(ECO_MODE) ne ""} {
  set sdc_mode $::env(ECO_MODE)
}
source flow/onehunga_bf/setup.tcl
source flow/onehunga_bf/channels.tcl
source flow/common/ports.tcl
source flow/onehunga_bf/sizing.tcl

# ----------------------------------------------------------------------------
# Parasitics of the routed input, one file per corner
# ----------------------------------------------------------------------------

foreach corner $session_corners {
  read_spef -corner $corner $::env(ECO_PARASITICS)/$corner.spef
}
read_sdc $sdc_file
report_stage ${stage_output}_before

# Views of the saved layout. The database and the DEF are written ahead of
# any extraction, which drops the router's patches.
proc save_views {} {
  save_stage $::stage_output
  set views $::build/$::stage_output
  file mkdir $views
  write_def     $views/$::design.def
  write_verilog $views/$::design.v
  write_verilog -include_pwr_gnd $views/$::design.pwr.v
  if {[info exists ::sdc_mode] && $::sdc_mode eq "shift"} {
    # The views' constraints stay those of function, from the round before
    file copy -force $::build/$::stage_input/$::design.sdc $views/$::design.sdc
  } else {
    write_sdc   $views/$::design.sdc
  }
}

# ----------------------------------------------------------------------------
# Clock gates with late registers
# ----------------------------------------------------------------------------

# A clock gate whose registers stand on both sides of an SRAM row drives a
# net that the router takes round the row through the centre gap, which the
# tree builder's estimate does not see (r34: the beam output's entries up to
# 0.4 ns behind the mean). Such a gate takes its clock from higher in its own
# branch, at the level that keeps its registers closest to a band of
# clock_gate_window either side of the mean of the top's registers. The
# branch ends at the channel's node, since the spine, hub and chains above
# it serve the whole band. Only the rounds named in clock_gate_rounds move
# gates, so that the last round's moves are measured once more before the
# flat check judges them.
proc clock_mid {pin} {
  with_output_to_variable text [list report_arrival -scene $::clock_gate_corner -digits 4 $pin]
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  if {[regexp {\(\w+ \^\) r [-0-9.]+:[-0-9.]+} $text]} {
    return ""
  }
  error "no rising clock arrival at [get_full_name $pin]"
}

proc gated_registers {pin} {
  set found {}
  set loads [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
  foreach load $loads {
    set cell [get_cells -of_objects $load]
    if {[regexp {^sg13g2_(buf|inv)_} [get_property $cell ref_name]]} {
      set found [concat $found [gated_registers [get_pins -of_objects $cell -filter "direction == output"]]]
    } else {
      lappend found $load
    }
  }
  return $found
}

proc clock_branch {pin} {
  set branch {}
  while 1 {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} break
    set cell [get_cells -of_objects $driver]
    set name [get_full_name $cell]
    if {[regexp {^clock_(spine|hub|root|lane)_} $name]} break
    lappend branch $driver
    if {[string match clock_node_* $name]} break
    set pin [get_pins $name/A]
  }
  return $branch
}

# Tree buffers that drive nothing once a gate has left their net go, and
# so does every buffer above them that is left without a load.
proc remove_idle_clock_buffers {net} {
  set removed 0
  while {[llength [$net getITerms]] == 1} {
    set driver [[lindex [$net getITerms] 0] getInst]
    if {![string match clkbuf_* [$driver getName]]} break
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    set net $input
  }
  return $removed
}

# A gate that already hangs at the top of its branch can still have late
# registers inside its own tree: in r58 the data path gate of the
# coefficient unit reached 11 of its registers 0.57 ns after the rest,
# through a leaf buffer 288 um from the buffer that drives it (flat skew
# 0.804 ns at slow). Such a leaf takes its input from higher in the
# gate's tree, at the level that keeps its own registers closest to the
# lower half of the band, on a net with room under the fanout limit. The
# gate's own output is the highest level. The lower half is the aim, since
# the saving is read from the drivers' arrivals and the leaf's long input
# wire stays: in r59, aimed at the band's top edge, leaf 22 of that gate
# was to come 0.430 ns earlier and came 0.156 ns earlier (flat skew
# 0.617 ns). Only the leaves of a gate whose registers lie more than
# clock_leaf_excess (ns) past the band move: in r60 the leaves of a kernel
# bank's gate, 3 ps past it, moved in the first round as well, and the
# rounds' repairs then left two lane output paths 0.13 ns past their
# budget. Every leaf of such a gate past the band moves, since its
# registers' paths run between the leaves: in r63, with only the leaves
# more than 0.05 ns past the band moved, u_coefficients.carry_q came
# 0.45 ns before high_q[26] on a leaf left in place (-0.203 ns). Returns
# the number of leaves moved.
set clock_leaf_excess 0.05
proc rehang_late_leaves {gate low high} {
  set aim [expr {($low + $high) / 2.0}]
  set gclk [get_pins $gate/GCLK]
  set leaves {}
  foreach pin [gated_registers $gclk] {
    set time [clock_mid $pin]
    if {$time eq ""} continue
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} continue
    dict lappend leaves [get_full_name [get_cells -of_objects $driver]] $time
  }
  set moved 0
  dict for {leaf times} $leaves {
    set earliest [tcl::mathfunc::min {*}$times]
    set latest   [tcl::mathfunc::max {*}$times]
    if {$latest <= $high || $leaf eq $gate} continue
    if {![regexp {^sg13g2_buf_} [get_property [get_cells $leaf] ref_name]]} continue
    set input [get_pins $leaf/A]
    set now [clock_mid $input]
    # Drivers above the leaf, up to the gate's output
    set branch {}
    set pin $input
    while 1 {
      set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      if {[llength $driver] != 1} break
      lappend branch $driver
      set cell [get_cells -of_objects $driver]
      if {[get_full_name $cell] eq $gate ||
          ![regexp {^sg13g2_buf_} [get_property $cell ref_name]]} break
      set pin [get_pins [get_full_name $cell]/A]
    }
    set best_net ""
    set best [expr {$latest - $aim}]
    set best_saving 0.0
    foreach driver [lrange $branch 1 end] {
      set net [get_nets -of_objects $driver]
      if {[llength [get_pins -of_objects $net -filter "direction == input"]] >= $::clock_gate_fanout} continue
      set saving [expr {$now - [clock_mid $driver]}]
      set excursion [expr {max(0.0, $latest - $saving - $aim, $low - ($earliest - $saving))}]
      if {$excursion < $best - 0.005} {
        set best $excursion
        set best_net $net
        set best_saving $saving
      }
    }
    puts [format "rehang_late_leaves: %s registers %.3f to %.3f ns" $leaf $earliest $latest]
    if {$best_net eq ""} continue
    set iterm [sta::sta_to_db_pin $input]
    set old_net [$iterm getNet]
    $iterm disconnect
    $iterm connect [sta::sta_to_db_net $best_net]
    set removed [remove_idle_clock_buffers $old_net]
    puts [format "rehang_late_leaves: %s hangs from %s, %.3f ns earlier, %d idle buffers removed" \
      $leaf [get_full_name $best_net] $best_saving $removed]
    incr moved
  }
  return $moved
}

# A clock net that the router leads far round gives its loads slow edges,
# and the registers behind them come late, which no limit of the library
# catches. The driver of such a net takes the largest clock buffer. With
# apply 0 the procedure only counts those drivers.
proc sharpen_clock_nets {limit cell apply} {
  set sized 0
  foreach driver [get_cells -quiet {clkbuf_* clock_*}] {
    set out [get_pins -quiet [get_full_name $driver]/X]
    if {$out eq "" || [get_property $driver ref_name] eq $cell} continue
    set worst 0.0
    foreach load [get_pins -of_objects [get_nets -of_objects $out] -filter "direction == input"] {
      set worst [expr {max($worst, [get_property $load slew_max])}]
    }
    if {$worst <= $limit} continue
    incr sized
    if {!$apply} continue
    puts [format "sharpen_clock_nets: %s %s to %s, load slew %.3f ns" [get_full_name $driver] \
      [get_property $driver ref_name] $cell $worst]
    replace_cell $driver $cell
  }
  return $sized
}

# With apply 0 the procedure only counts the gates above the band.
proc rehang_late_gates {window apply} {
  set times {}
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set time [clock_mid $pin]
    if {$time ne ""} {
      lappend times $time
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set low  [expr {$mean - $window}]
  set high [expr {$mean + $window}]
  set late 0
  set moved 0
  foreach cell [get_cells -hierarchical -filter "ref_name =~ sg13g2_*lgcp_1"] {
    set gate [get_full_name $cell]
    set clock_pin [get_pins $gate/CLK]
    set now [clock_mid $clock_pin]
    if {$now eq ""} continue
    set times {}
    foreach pin [gated_registers [get_pins $gate/GCLK]] {
      set time [clock_mid $pin]
      if {$time ne ""} {
        lappend times $time
      }
    }
    if {![llength $times]} continue
    set earliest [tcl::mathfunc::min {*}$times]
    set latest   [tcl::mathfunc::max {*}$times]
    if {$latest <= $high} continue
    incr late
    if {!$apply} continue

    # Excursion outside the band for each level of the branch
    set best_net ""
    set best [expr {$latest - $high}]
    set best_saving 0.0
    foreach driver [lrange [clock_branch $clock_pin] 1 end] {
      set net [get_nets -of_objects $driver]
      if {[llength [get_pins -of_objects $net -filter "direction == input"]] >= $::clock_gate_fanout} continue
      set saving [expr {$now - [clock_mid $driver]}]
      set excursion [expr {max(0.0, $latest - $saving - $high, $low - ($earliest - $saving))}]
      if {$excursion < $best - 0.005} {
        set best $excursion
        set best_net $net
        set best_saving $saving
      }
    }
    puts [format "rehang_late_gates: %s registers %.3f to %.3f ns, band %.3f to %.3f" \
      $gate $earliest $latest $low $high]
    if {$best_net eq ""} {
      if {$latest > $high + $::clock_leaf_excess} {
        incr moved [rehang_late_leaves $gate $low $high]
      }
      continue
    }
    set iterm [sta::sta_to_db_pin $clock_pin]
    set old_net [$iterm getNet]
    $iterm disconnect
    $iterm connect [sta::sta_to_db_net $best_net]
    set removed [remove_idle_clock_buffers $old_net]
    puts [format "rehang_late_gates: %s hangs from %s, %.3f ns earlier, %d idle buffers removed" \
      $gate [get_full_name $best_net] $best_saving $removed]
    incr moved
  }
  if {$apply} {
    puts [format "rehang_late_gates: %d gates above the band %.3f to %.3f ns, %d moved" $late $low $high $moved]
  }
  return [expr {$apply ? $moved : $late}]
}

# ----------------------------------------------------------------------------
# Lane clock pins against the top's registers
# ----------------------------------------------------------------------------

# The tree builder hangs the lane clock pins on its own estimate of the
# lanes' chains, which the extracted wires find faster: in r48 the lanes'
# registers came 0.14 ns before the top's mean at the tree and 0.24 ns on
# the routed layout. A lane's registers lie its own mean latency behind its
# pin (the lane's clock report, which comes with its views). Where the
# lanes' mean lies more than half a buffer before the top's, each lane
# clock pin takes that many buffers of lane_pin_cell beside it. With apply
# 0 the procedure only counts the buffers that it would add.
proc lane_latency {} {
  set file $::lane_views/lane.clock.rpt
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp -line "^$::clock_gate_corner +registers +\\d+ +mean (\\S+) ns" $text -> mean]} {
    error "$file: no mean latency at the $::clock_gate_corner corner"
  }
  return $mean
}

proc balance_lane_pins {apply} {
  set times {}
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set time [clock_mid $pin]
    if {$time ne ""} {
      lappend times $time
    }
  }
  set top_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set latency [lane_latency]
  set pins [get_pins -of_objects [get_cells -filter "ref_name == $::lane" *] -filter "name == clk"]
  set lane_mean [expr {[tcl::mathop::+ {*}[lmap pin $pins {clock_mid $pin}]] / [llength $pins]} + $latency]
  set gap [expr {$top_mean - $lane_mean}]

  # Delay of one buffer, from the cell that drives the first lane pin
  set driver [get_pins -of_objects [get_nets -of_objects [lindex $pins 0]] -filter "direction == output"]
  set driver_cell [get_full_name [get_cells -of_objects $driver]]
  set step [expr {[clock_mid $driver] - [clock_mid [get_pins $driver_cell/A]]}]
  set count [expr {max(0, min($::lane_pin_buffers, int(floor($gap / $step + 0.5))))}]
  puts [format "balance_lane_pins: top's registers %.3f ns, lanes' %.3f ns, gap %.3f ns, %d buffers of %.3f ns a pin" \
    $top_mean $lane_mean $gap $count $step]
  if {!$apply || !$count} {
    return $count
  }
  foreach pin $pins {
    set lane [get_full_name [get_cells -of_objects $pin]]
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    $net setDoNotTouch 0
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    for {set index 0} {$index < $count} {incr index} {
      set name "clock_lane_pin_${lane}_$index"
      insert_buffer -buffer_cell $::lane_pin_cell -load_pins $pin \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name $name -net_name ${name}_net
    }
  }
  return $count
}

# ----------------------------------------------------------------------------
# Reset masks ahead of the trees
# ----------------------------------------------------------------------------

# ctl_phase is the divider's phase masked by both synchronized resets, and
# has a 3.1 ns output budget. The gates of the mask hang at leaves of the
# reset trees, about 1.2 ns behind the synchronizers, so in the rounds
# named they take each reset from its synchronizer's own net instead. That
# net is left free for the repair, which buffers the new way.
set reset_direct_ports  {ctl_phase}
set reset_direct_rounds {eco1}

proc port_fanin_cells {port} {
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "eco: no port $port"
  }
  set cells {}
  set nets [list [$bterm getNet]]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]} continue
      lappend cells $inst
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend nets [$input getNet]
        }
      }
    }
  }
  return $cells
}

proc direct_reset_sinks {ports} {
  set cells [concat {*}[lmap port $ports {port_fanin_cells $port}]]
  set moved 0
  foreach {driver_pin prefix} $::reset_trees {
    set root_net [[sta::sta_to_db_pin [get_pins $driver_pin]] getNet]
    foreach inst $cells {
      set tree_cell 0
      foreach {pin name} $::reset_trees {
        set tree_cell [expr {$tree_cell || [string match ${name}_* [$inst getName]]}]
      }
      if {$tree_cell} continue
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || ![string match ${prefix}_* [$net getName]]} continue
        $net setDoNotTouch 0
        $root_net setDoNotTouch 0
        $iterm disconnect
        $iterm connect $root_net
        $net setDoNotTouch 1
        puts "eco: [$inst getName]/[[$iterm getMTerm] getName] moved from [$net getName] to [$root_net getName]"
        incr moved
      }
    }
  }
  return $moved
}

# A round whose input meets timing on its extracted wires, with a clean
# route, no clock gate to move and port_output_margin of slack on the
# paths to the output ports (size_port_output_paths below), hands that
# layout on unchanged, since every round of rerouting moves other paths too.
set port_output_margin 0.12
set input_count $build/reports/$stage_input.violations
set clean_route 0
if {[file exists $input_count]} {
  set channel [open $input_count]
  set clean_route [expr {[string trim [read $channel]] eq "router_violations 0"}]
  close $channel
}
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] +
                      [sta::max_fanout_violation_count]}]
set clock_gates_done [expr {$stage_output ni $reset_direct_rounds && ($stage_output ni $clock_gate_rounds ||
  ([rehang_late_gates $clock_gate_window 0] == 0 && [balance_lane_pins 0] == 0 &&
   [sharpen_clock_nets $clock_net_slew $clock_sharp_cell 0] == 0))}]
set port_paths [find_timing_paths -path_delay max -through [all_outputs] -group_path_count 1]
set port_slack [expr {[llength $port_paths] ? [get_property [lindex $port_paths 0] slack] : 1e9}]
if {$clean_route && $electrical == 0 && [sta::worst_slack_cmd max] >= 0 && [sta::worst_slack_cmd min] >= 0 &&
    $clock_gates_done && $port_slack >= $port_output_margin} {
  puts "eco: $stage_input meets timing and limits, saved as $stage_output unchanged"
  file copy -force $input_count $build/reports/$stage_output.violations
  file copy -force $build/reports/$stage_input.antenna.rpt $build/reports/$stage_output.antenna.rpt
  save_views
  exit
}

# ----------------------------------------------------------------------------
# Pins of every net before the repair
# ----------------------------------------------------------------------------

proc net_pins {} {
  set pins {}
  foreach net [$::block getNets] {
    if {[$net isSpecial]} continue
    set names {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend names [$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]/[$inst getLocation]/[$inst getOrient]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

set block [ord::get_db_block]
remove_fill $fill_cells
set before [net_pins]

# ----------------------------------------------------------------------------
# Hold buffers behind the input ports
# ----------------------------------------------------------------------------

# Hold repair before the routes padded some port paths for a window that
# the extracted wires have moved. Unlike the lane's, the top's hold buffers
# can stand on either side of the port buffer, which the walk back from the
# register steps over. A buffer that drives more than its path stays.
proc port_hold_buffers {end} {
  set buffers {}
  set pin $end
  while 1 {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} break
    set cell [get_cells -of_objects $driver]
    set name [get_full_name $cell]
    if {![regexp {^sg13g2_(buf|dlygate)} [get_property $cell ref_name]]} break
    set loads [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"]
    if {[string match hold* $name] && [llength $loads] == 1} {
      lappend buffers $name
    } elseif {![string match input* $name]} {
      break
    }
    set pin [get_pins $name/A]
  }
  return $buffers
}

# Buffers go, nearest the register first, while the path misses the setup
# target and the hold slack left stays at least_hold or more.
proc trim_port_hold {least_hold setup_target} {
  set removed 0
  foreach port [all_inputs -no_clocks] {
    foreach end [get_fanout -from $port -endpoints_only] {
      foreach buffer [port_hold_buffers $end] {
        if {[get_property $end slack_max] >= $setup_target} break
        if {[get_property $end slack_min] - [buffer_min_delay $buffer] < $least_hold} break
        remove_buffers [list $buffer]
        incr removed
      }
    }
  }
  puts "trim_port_hold: $removed hold buffers removed"
}

# A port path whose setup and hold window is narrower than the two margins
# (axi_rst_n has about 0.13 ns) keeps missing one of them, or meets one with
# all the room (top run r50: setup +0.01 ns, hold +0.04 ns). Each hold
# buffer of a path short of the setup margin takes the size that leaves the
# smaller of its two slacks largest.
proc balance_port_hold {sizes setup_margin} {
  set resized 0
  foreach port [all_inputs -no_clocks] {
    foreach end [get_fanout -from $port -endpoints_only] {
      if {[get_property $end slack_max] >= $setup_margin} continue
      foreach buffer [port_hold_buffers $end] {
        set kept [get_property [get_cells $buffer] ref_name]
        set best [expr {min([get_property $end slack_max], [get_property $end slack_min])}]
        foreach size $sizes {
          replace_cell $buffer $size
          set score [expr {min([get_property $end slack_max], [get_property $end slack_min])}]
          if {$score > $best} {
            set best $score
            set kept $size
          }
        }
        replace_cell $buffer $kept
        incr resized
        puts [format "balance_port_hold: %s %s, worse slack %.3f ns" $buffer $kept $best]
      }
    }
  }
  return $resized
}

# ----------------------------------------------------------------------------
# Input hold in scan shift
# ----------------------------------------------------------------------------

# In the shift round, hold repair of the whole design would pad every end
# that meets hold narrowly, and in function that cost setup elsewhere (top
# run r57: 114 buffers and 46 resized cells in shift, -0.267 ns of setup in
# function). The misses of shift are inputs of the control interface, whose
# input budget in function leaves 7.5 ns of the 12.5 ns ctl_clk period to
# the register. Each input port's own buffer on
# a missing path therefore becomes the first of the delay cells, shortest
# first, that lifts that end's shift hold to the margin.
set shift_hold_sizes {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

proc pad_input_hold {margin sizes} {
  set padded 0
  set paths [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $margin -sort_by_slack]
  foreach path $paths {
    set end [get_property $path endpoint]
    if {[get_property $end slack_min] >= $margin} continue
    set start [get_property $path startpoint]
    set start_name [get_full_name $start]
    if {[string first / $start_name] >= 0} {
      puts "pad_input_hold: [get_full_name $end] misses hold from $start_name, not an input"
      continue
    }
    set buffer [get_cells -quiet -of_objects [get_pins -quiet -of_objects \
      [get_nets -of_objects $start] -filter "direction == input"]]
    if {[llength $buffer] != 1} {
      puts "pad_input_hold: input $start_name has no lone buffer"
      continue
    }
    set kept [get_property [get_lib_cells -of_objects $buffer] name]
    foreach size $sizes {
      replace_cell $buffer $size
      if {[get_property $end slack_min] >= $margin} break
    }
    if {[get_property $end slack_min] < $margin} {
      replace_cell $buffer $kept
      puts "pad_input_hold: [get_full_name $end] from $start_name stays short"
      continue
    }
    incr padded
    puts [format "pad_input_hold: %s %s to %s, hold %.3f ns at %s" [get_full_name $buffer] $kept \
      [get_property [get_lib_cells -of_objects $buffer] name] [get_property $end slack_min] [get_full_name $end]]
  }
  return $padded
}

# ----------------------------------------------------------------------------
# Drivers on the last misses
# ----------------------------------------------------------------------------

# Setup repair on the drawn wires can stop with weak drivers left on the
# worst paths; the drivers on them are sized (flow/onehunga_bf/sizing.tcl),
# paths a round and rounds as given here.
set eco_sizing_paths  100
set eco_sizing_rounds 3
set lane_output_margin 0.17

# Hold buffers on a path that misses setup go, nearest the register first,
# while the hold slack left stays at least_hold or more. A clock leaf that
# moves higher leaves the hold buffers of its registers' inputs needless
# (top r61 and r62: hold21763, 0.333 ns, on the path into
# u_pass_sequencer.u_coefficients.carry_q, whose clock the move of its
# leaf brought 0.4 ns earlier, left -0.192 ns that repair could not mend).
proc trim_path_hold {least_hold setup_target} {
  set removed 0
  set paths [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
    -slack_max $setup_target]
  foreach path $paths {
    set end [get_property $path endpoint]
    foreach buffer [port_hold_buffers $end] {
      if {[get_property $end slack_max] >= $setup_target} break
      if {[get_property $end slack_min] - [buffer_min_delay $buffer] < $least_hold} break
      remove_buffers [list $buffer]
      incr removed
    }
  }
  puts "trim_path_hold: $removed hold buffers removed"
}

# Paths from the lanes' outputs are held to the lane port budgets, whose
# top part needs up to 0.16 ns of flat slack beyond zero (the lane part
# of out_data is 0.84 to 0.99 ns of its 1.00 ns). Repair aims at zero, so
# the drivers of such paths are sized up to lane_output_margin of slack
# (top r60 to r62: u_lane3/out_data[6] to the transpose buffer's plane B
# at +0.03 to +0.04 ns, top part 5.175 to 5.189 ns against 5.060 ns).
proc size_lane_output_paths {margin paths_per_round rounds} {
  set pins [get_pins -of_objects [get_cells -filter "ref_name == $::lane" *] -filter "direction == output"]
  set pins [lsearch -all -inline -not -glob [lmap pin $pins {get_full_name $pin}] */scan_out*]
  set sized [size_path_drivers $paths_per_round $rounds $margin [get_pins $pins]]
  puts "size_lane_output_paths: $sized cells sized"
}

# The flow counts the port delays from the mean clock arrival at the top's
# own registers, while the own flat timing counts them from the mean over
# the registers of both levels, about 0.08 ns earlier at the slow corner.
# The drivers of paths to the output ports are therefore sized up to
# port_output_margin of slack.
proc size_port_output_paths {margin paths_per_round rounds} {
  set sized [size_path_drivers $paths_per_round $rounds $margin [all_outputs]]
  puts "size_port_output_paths: $sized cells sized"
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Scan flops may change size here, since the swap has placed them all. A
# larger flop is the only repair where a register drives a long net.
unset_dont_use [get_lib_cells [lmap cell $eco_scan_sizes {string cat */ $cell}]]

routing_layers
global_route -start_incremental
if {$stage_output in $reset_direct_rounds && [direct_reset_sinks $reset_direct_ports] == 0} {
  error "eco: no reset pin in the fan-in of $reset_direct_ports"
}
if {$stage_output in $clock_gate_rounds} {
  rehang_late_gates $clock_gate_window 1
  balance_lane_pins 1
  sharpen_clock_nets $clock_net_slew $clock_sharp_cell 1
}
if {[info exists sdc_mode] && $sdc_mode eq "shift"} {
  pad_input_hold $eco_hold_margin $shift_hold_sizes
} else {
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  repair_timing -setup -setup_margin $eco_setup_margin
  size_path_drivers $eco_sizing_paths $eco_sizing_rounds
  repair_timing -hold -hold_margin $eco_hold_margin
  trim_port_hold $eco_hold_margin $eco_setup_margin
  trim_path_hold $eco_hold_margin $eco_setup_margin
  size_lane_output_paths $lane_output_margin $eco_sizing_paths $eco_sizing_rounds
  size_port_output_paths $port_output_margin $eco_sizing_paths $eco_sizing_rounds
  balance_port_hold $port_hold_sizes $eco_setup_margin
}
detailed_placement
global_route -end_incremental

# Nets whose pins were added, removed, resized or moved lose their wires, so
# that the detailed route draws them anew from the new guides.
set changed 0
dict for {name pins} [net_pins] {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr changed
}
puts "eco: $changed nets to route again"

detailed_route -output_drc $build/reports/$stage_output.drc.rpt -verbose 1
for {set round 1} {$round <= $antenna_rounds} {incr round} {
  if {[check_antennas] == 0} break
  repair_antennas $antenna_cell -ratio_margin $antenna_margin
  detailed_placement
  detailed_route -output_drc $build/reports/$stage_output.drc.rpt -verbose 1
}
check_antennas -report_file $build/reports/$stage_output.antenna.rpt
set violations [detailed_route_num_drvs]
set count [open $build/reports/$stage_output.violations w]
puts $count "router_violations $violations"
close $count

# ----------------------------------------------------------------------------
# Fill and views
# ----------------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement -verbose

save_views
