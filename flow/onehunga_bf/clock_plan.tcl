# ============================================================================
# clock_plan.tcl  Clock taps and trunk of the macro band
# ============================================================================

# The tree builder does not see that the SRAM rows block the upright routing
# layers, so a tree of its own crosses them and the router then detours its
# nets around the rows. The plan below fixes the tree's upper levels where
# they can be routed as built: a root chain along the clock port's channel,
# a spine up and down the centre gap, a node at each channel and a tap in
# each channel half. The tree builder then builds and balances the rest
# behind these buffers.

proc plan_buffer {name x y} {
  set inst [odb::dbInst_create $::block [$::db findMaster $::clock_plan_cell] $name]
  set net [odb::dbNet_create $::block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  lappend ::plan_cells $inst
  return $inst
}

proc plan_connect {driver loads} {
  set net [[$driver findITerm X] getNet]
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
}

proc nearest_channel {y} {
  set best ""
  set distance 1e9
  foreach name $::channel_names {
    lassign [dict get $::regions $name] x1 y1 x2 y2
    set gap [expr {$y < $y1 ? $y1 - $y : ($y > $y2 ? $y - $y2 : 0.0)}]
    if {$gap < $distance} {
      set distance $gap
      set best $name
    }
  }
  return $best
}

proc pin_location {pin} {
  lassign [$pin getAvgXY] found x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

proc centroid {pins} {
  set xs [lmap pin $pins {lindex [pin_location $pin] 0}]
  set ys [lmap pin $pins {lindex [pin_location $pin] 1}]
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
               [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# ----------------------------------------------------------------------------
# Band geometry
# ----------------------------------------------------------------------------

set regions [band_regions]
set channel_names [lsort -dictionary [lsearch -all -inline [dict keys $regions] "channel *"]]
lassign [dict get $regions "centre gap"] gap_x1 gap_y1 gap_x2 gap_y2
set spine_x [expr {($gap_x1 + $gap_x2) / 2.0}]
set channel_y {}
foreach name $channel_names {
  lassign [dict get $regions $name] x1 y1 x2 y2
  dict set channel_y $name [expr {($y1 + $y2) / 2.0}]
}
set clock_net [[$block findBTerm clk] getNet]
set plan_cells {}

# ----------------------------------------------------------------------------
# SRAM taps
# ----------------------------------------------------------------------------

# The read path leaves about 0.2 ns at the slow corner when the SRAM and its
# capture registers are clocked together, less the derates on the parts of
# their clock paths that differ. The macro's clock pin and its capture
# registers therefore share one buffer, below which the paths part.
set sram_taps 0
foreach cell [get_cells -hierarchical -filter "ref_name == $sram" *] {
  set clock_pin [[sta::sta_to_db_inst $cell] findITerm A_CLK]
  if {[$clock_pin getNet] ne $clock_net} continue
  set captures {}
  foreach flop [get_fanout -from [get_pins -of_objects $cell -filter "direction == output"] \
                  -endpoints_only -only_cells] {
    set inst [sta::sta_to_db_inst $flop]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm CLK]
    if {$pin ne "NULL" && [$pin getNet] eq $clock_net} {
      lappend captures $pin
    }
  }
  set tap [plan_buffer clock_sram_$sram_taps {*}[centroid $captures]]
  plan_connect $tap [concat [list $clock_pin] $captures]
  [$tap findITerm A] connect $clock_net
  incr sram_taps
}

# ----------------------------------------------------------------------------
# Channel taps
# ----------------------------------------------------------------------------

# Every sink of the clock port, the SRAM taps and clock gates included,
# joins the tap of its channel half. Sinks in the centre gap and the west
# strip join the channel nearest to them.
set groups {}
set lane_pins {}
foreach pin [$clock_net getITerms] {
  if {[$pin isOutputSignal]} continue
  if {[[[$pin getInst] getMaster] getName] eq $lane} {
    lappend lane_pins $pin
    continue
  }
  lassign [pin_location $pin] x y
  set side [expr {$x < $spine_x ? "west" : "east"}]
  dict lappend groups [list [nearest_channel $y] $side] $pin
}

set taps {}
dict for {key pins} $groups {
  lassign $key channel side
  set x [lindex [centroid $pins] 0]
  set tap [plan_buffer "clock_tap_[lindex $channel 1]_$side" $x [dict get $channel_y $channel]]
  plan_connect $tap $pins
  dict lappend taps $channel $tap
}

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------

# Root chain from the port along its channel to the hub on the spine
set port_box [[$block findBTerm clk] getBBox]
set hub_channel [nearest_channel [ord::dbu_to_microns [$port_box yMin]]]
set hub_y [dict get $channel_y $hub_channel]
set steps [expr {int(ceil($spine_x / $clock_trunk_step))}]
set previous ""
for {set step 0} {$step < $steps} {incr step} {
  set buffer [plan_buffer clock_root_$step [expr {$clock_edge_offset + $step * $clock_trunk_step}] $hub_y]
  if {$previous eq ""} {
    [$buffer findITerm A] connect $clock_net
  } else {
    plan_connect $previous [list [$buffer findITerm A]]
  }
  set previous $buffer
}
set hub [plan_buffer clock_hub $spine_x $hub_y]
plan_connect $previous [list [$hub findITerm A]]

# A node on the spine at each channel drives the channel's two taps. The
# spine steps from channel to channel away from the hub.
set nodes {}
foreach channel $channel_names {
  set node [plan_buffer "clock_node_[lindex $channel 1]" $spine_x [dict get $channel_y $channel]]
  plan_connect $node [lmap tap [dict get $taps $channel] {$tap findITerm A}]
  dict set nodes $channel $node
}
plan_connect $hub [list [[dict get $nodes $hub_channel] findITerm A]]

set index [lsearch -exact $channel_names $hub_channel]
foreach direction {north south} {
  set order [expr {$direction eq "north" ? [lreverse [lrange $channel_names 0 $index-1]] \
                                         : [lrange $channel_names $index+1 end]}]
  set previous $hub
  foreach channel $order {
    set step [plan_buffer "clock_spine_[lindex $channel 1]" [expr {$spine_x + $clock_spine_offset}] \
      [dict get $channel_y $channel]]
    plan_connect $previous [list [$step findITerm A]]
    plan_connect $step [list [[dict get $nodes $channel] findITerm A]]
    set previous $step
  }
}

# The lanes hang from the hub on chains of their own up and down the gap,
# since their registers lie a whole tree deeper than the pins.
set lane_sides {}
foreach pin $lane_pins {
  set y [lindex [pin_location $pin] 1]
  dict lappend lane_sides [expr {$y > $hub_y ? "north" : "south"}] $pin
}
dict for {side pins} $lane_sides {
  set end_y [lindex [centroid $pins] 1]
  set steps [expr {max(1, int(ceil(abs($end_y - $hub_y) / $clock_trunk_step)))}]
  set previous $hub
  for {set step 1} {$step <= $steps} {incr step} {
    set y [expr {$hub_y + ($end_y - $hub_y) * $step / double($steps + 1)}]
    set buffer [plan_buffer clock_lane_${side}_$step [expr {$spine_x - $clock_spine_offset}] $y]
    plan_connect $previous [list [$buffer findITerm A]]
    set previous $buffer
  }
  plan_connect $previous $pins
}

# Legal places near the planned ones, held there from now on
detailed_placement
foreach inst $plan_cells {
  $inst setPlacementStatus FIRM
}

# The root and lane chains are the shortest way to the lanes, whose own tree
# sets the latency of the whole design, so the builder adds no cells there.
# It balances the top's registers against them in the nets behind the hub.
foreach inst $plan_cells {
  if {![regexp {^clock_(root|lane)_} [$inst getName]]} continue
  set_dont_touch [get_cells [$inst getName]]
  set_dont_touch [get_nets [[[$inst findITerm X] getNet] getName]]
}

puts "clock plan: [dict size $groups] channel taps, $sram_taps SRAM taps, hub in $hub_channel"
