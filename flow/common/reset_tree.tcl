# ============================================================================
# reset_tree.tcl  Planned buffer trees for synchronized resets
# ============================================================================

# ----------------------------------------------------------------------------
# Buffer network behind a driver
# ----------------------------------------------------------------------------

proc reset_tree_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Kind of a load: buffer, inverter or sink. A dont_touch buffer, or one on
# a dont_touch net, is a sink unless it carries the tree's prefix, so the
# lane pin buffers stay and are driven.
proc reset_tree_kind {inst prefix} {
  if {[[$inst getMaster] isBlock]} {
    return sink
  }
  set own [string match ${prefix}_* [$inst getName]]
  if {!$own && [$inst isDoNotTouch]} {
    return sink
  }
  set cell [get_lib_cells -of_objects [get_cells [$inst getName]]]
  if {$cell eq ""} {
    return sink
  }
  set kind sink
  if {[get_property $cell is_buffer]} {
    set kind buffer
  } elseif {[get_property $cell is_inverter]} {
    set kind inverter
  }
  if {$kind eq "sink" || $own} {
    return $kind
  }
  set output [reset_tree_output $inst]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] isDoNotTouch]} {
    return sink
  }
  return $kind
}

# Returns the cells, inner nets and sinks behind a net, with the most and
# fewest cells in series ahead of a sink. Synthesis feeds the registers
# through a logic inverter and a second one behind it. Such a first
# inverter stays as a sink, since its logic needs the inverted reset, while
# the inverters behind it go with the network.
proc reset_tree_network {net prefix} {
  set found [dict create cells {} nets {} sinks {} deepest 0 shallowest 1000000]
  reset_tree_walk $net $prefix 0 0 found
  return $found
}

proc reset_tree_loads {net} {
  lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}
}

proc reset_tree_walk {net prefix depth odd found_name} {
  upvar 1 $found_name found
  if {[llength [$net getBTerms]] && $depth > 0} {
    error "reset tree: inner net [$net getName] reaches a port"
  }
  foreach iterm [reset_tree_loads $net] {
    set inst [$iterm getInst]
    set kind [reset_tree_kind $inst $prefix]
    set seconds {}
    if {$kind eq "inverter" && !$odd} {
      set output [[reset_tree_output $inst] getNet]
      foreach load [reset_tree_loads $output] {
        if {[reset_tree_kind [$load getInst] $prefix] eq "inverter"} {
          lappend seconds [$load getInst]
        }
      }
      if {![llength $seconds] || [llength $seconds] < [llength [reset_tree_loads $output]]} {
        set kind sink
      }
    }
    if {$kind ne "sink"} {
      set output [[reset_tree_output $inst] getNet]
      dict lappend found cells $inst
      dict lappend found nets $output
      reset_tree_walk $output $prefix [expr {$depth + 1}] [expr {$odd ^ ($kind eq "inverter")}] found
      continue
    }

    if {$odd} {
      error "reset tree: [$inst getName] sits behind an odd count of inverters"
    }
    dict lappend found sinks $iterm
    dict set found deepest [expr {max([dict get $found deepest], $depth)}]
    dict set found shallowest [expr {min([dict get $found shallowest], $depth)}]
    foreach second $seconds {
      set output [[reset_tree_output $second] getNet]
      dict lappend found cells $second
      dict lappend found nets $output
      reset_tree_walk $output $prefix [expr {$depth + 2}] 0 found
    }
  }
}

# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

proc reset_tree_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
}

proc reset_tree_zone {x y zones} {
  set index 0
  foreach box $zones {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
      return $index
    }
    incr index
  }
  return -1
}

# Bisection of nodes {x y pin} into clusters of at most fanout nodes within
# a half perimeter of diameter (0 for none). A group that is few enough but
# too wide is cut at its widest gap.
proc reset_tree_split {nodes fanout diameter} {
  set xs [lmap node $nodes {lindex $node 0}]
  set ys [lmap node $nodes {lindex $node 1}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set count [llength $nodes]
  if {$count <= $fanout && ($diameter <= 0 || $dx + $dy <= $diameter)} {
    return [list $nodes]
  }

  set axis [expr {$dx >= $dy ? 0 : 1}]
  set sorted [lsort -real -index $axis $nodes]
  if {$count > $fanout} {
    set groups [expr {($count + $fanout - 1) / $fanout}]
    set cut [expr {$fanout * (($groups + 1) / 2)}]
  } else {
    set cut 1
    set widest -1.0
    for {set index 1} {$index < $count} {incr index} {
      set gap [expr {[lindex $sorted $index $axis] - [lindex $sorted [expr {$index - 1}] $axis]}]
      if {$gap > $widest} {
        set widest $gap
        set cut $index
      }
    }
  }
  concat [reset_tree_split [lrange $sorted 0 [expr {$cut - 1}]] $fanout $diameter] \
    [reset_tree_split [lrange $sorted $cut end] $fanout $diameter]
}

# Centroid moved by pull towards the point of the box nearest the root
proc reset_tree_centre {nodes root pull} {
  set xs [lmap node $nodes {lindex $node 0}]
  set ys [lmap node $nodes {lindex $node 1}]
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  lassign $root root_x root_y
  set near_x [expr {min(max($root_x, [tcl::mathfunc::min {*}$xs]), [tcl::mathfunc::max {*}$xs])}]
  set near_y [expr {min(max($root_y, [tcl::mathfunc::min {*}$ys]), [tcl::mathfunc::max {*}$ys])}]
  list [expr {$x + $pull * ($near_x - $x)}] [expr {$y + $pull * ($near_y - $y)}]
}

# Macro boxes in um
proc reset_tree_blocks {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
      ord::dbu_to_microns $value
    }]
  }
  return $boxes
}

# Points off the macros
proc reset_tree_clear {x y} {
  foreach box $::reset_tree_blocks {
    lassign $box x1 y1 x2 y2
    if {$x <= $x1 || $x >= $x2 || $y <= $y1 || $y >= $y2} continue
    set moves [list \
      [list [expr {$x1 - 2.0}] $y [expr {$x - $x1}]] [list [expr {$x2 + 2.0}] $y [expr {$x2 - $x}]] \
      [list $x [expr {$y1 - 2.0}] [expr {$y - $y1}]] [list $x [expr {$y2 + 2.0}] [expr {$y2 - $y}]]]
    lassign [lindex [lsort -real -index 2 $moves] 0] x y
  }
  list $x $y
}

proc reset_tree_blocked {x1 y1 x2 y2} {
  foreach box $::reset_tree_blocks {
    lassign $box left bottom right top
    if {min($x1, $x2) < $right && max($x1, $x2) > $left && min($y1, $y2) < $top && max($y1, $y2) > $bottom} {
      return 1
    }
  }
  return 0
}

# Corners of a way along x, y and x again. The SRAM rows block the upright
# layers, so the leg along y keeps to the start, the end or a passage of
# 10 um or more between macros, whichever is shortest without crossing one.
# Repeaters placed on a way across an SRAM row were legalized to the row's
# edges, and the routes between them ran up to ten times their span.
proc reset_tree_way {x1 y1 x2 y2} {
  set core [[ord::get_db_block] getCoreArea]
  set edge [ord::dbu_to_microns [$core xMin]]
  set low [expr {min($y1, $y2)}]
  set high [expr {max($y1, $y2)}]
  set spans {}
  foreach box $::reset_tree_blocks {
    lassign $box left bottom right top
    if {$bottom < $high && $top > $low} {
      lappend spans [list $left $right]
    }
  }
  set candidates [list $x1 $x2]
  foreach span [lsort -real -index 0 $spans] {
    lassign $span left right
    if {$left - $edge >= 10.0} {
      lappend candidates [expr {($edge + $left) / 2.0}]
    }
    set edge [expr {max($edge, $right)}]
  }
  set core_right [ord::dbu_to_microns [$core xMax]]
  if {$core_right - $edge >= 10.0} {
    lappend candidates [expr {($edge + $core_right) / 2.0}]
  }

  set best ""
  foreach x $candidates {
    set blocked [expr {[reset_tree_blocked $x1 $y1 $x $y1] || [reset_tree_blocked $x $y1 $x $y2] ||
                       [reset_tree_blocked $x $y2 $x2 $y2]}]
    set cost [expr {$blocked * 1e9 + abs($x1 - $x) + abs($y2 - $y1) + abs($x2 - $x)}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $x]
    }
  }
  set x [lindex $best 1]
  list [list $x1 $y1] [list $x $y1] [list $x $y2] [list $x2 $y2]
}

# ----------------------------------------------------------------------------
# Cells and nets
# ----------------------------------------------------------------------------

# Buffer centred at x y, with its own output net
proc reset_tree_cell {name master x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set core [$block getCoreArea]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set left [expr {min(max([ord::microns_to_dbu $x] - $width / 2, [$core xMin]), [$core xMax] - $width)}]
  set bottom [expr {min(max([ord::microns_to_dbu $y] - $height / 2, [$core yMin]), [$core yMax] - $height)}]
  $inst setLocation $left $bottom
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  [reset_tree_output $inst] connect $net
  lappend ::reset_tree_nets $net
  return $inst
}

proc reset_tree_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
}

# Node onto a driver's net, with repeaters along the way
proc reset_tree_connect {net x y node prefix} {
  lassign $node node_x node_y pin
  set corners [reset_tree_way $x $y $node_x $node_y]
  set legs {}
  set length 0.0
  foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
    set leg [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    lappend legs [list $from $to $leg]
    set length [expr {$length + $leg}]
  }

  set repeaters [expr {int(ceil($length / $::reset_tree_span)) - 1}]
  for {set index 1} {$index <= $repeaters} {incr index} {
    set run [expr {$length * $index / ($repeaters + 1)}]
    foreach leg $legs {
      lassign $leg from to leg_length
      if {$run <= $leg_length || $leg eq [lindex $legs end]} break
      set run [expr {$run - $leg_length}]
    }
    set share [expr {$leg_length > 0 ? min(1.0, $run / $leg_length) : 0.0}]
    set point [reset_tree_clear \
      [expr {[lindex $from 0] + $share * ([lindex $to 0] - [lindex $from 0])}] \
      [expr {[lindex $from 1] + $share * ([lindex $to 1] - [lindex $from 1])}]]
    set name ${prefix}_repeater_[incr ::reset_tree_repeaters]
    set repeater [reset_tree_cell $name [lindex $::reset_tree_cells end] {*}$point]
    [reset_tree_input $repeater] connect $net
    set net [[reset_tree_output $repeater] getNet]
  }
  $pin connect $net
}

# ----------------------------------------------------------------------------
# Tree of one reset
# ----------------------------------------------------------------------------

# Rebuilds the network behind a driver pin as a tree named from prefix.
# Clusters form within the first zone box {x1 y1 x2 y2} (um) that holds
# their nodes, until each zone has one node, and then across zones until
# the root can drive them all. A zone that is down to one node still gets
# a buffer at each level while others have more, so that the sinks near
# the driver keep their share of removal slack. Level n takes cell n of
# reset_tree_cells, and the levels above it, the root and the repeaters
# the last.
#
# Cells and nets are both dont_touch. With the nets alone marked, the
# sizing at the clock tree stage took most buffers down to buf_1 for area,
# since the reset paths have ns of slack, and the long nets behind them
# failed the repair's check on coupled noise ahead of reset pins.
proc reset_tree {driver_pin prefix zones} {
  set driver [sta::sta_to_db_pin [get_pins $driver_pin]]
  set root_net [$driver getNet]
  set root [reset_tree_location $driver]
  set fanout $::reset_tree_fanout
  set ::reset_tree_blocks [reset_tree_blocks]

  # Old network out. The database refuses to change a dont_touch net, so
  # the marks of an earlier tree are lifted first.
  set old [reset_tree_network $root_net $prefix]
  set sinks [dict get $old sinks]
  if {![llength $sinks]} {
    error "reset tree: $driver_pin drives no sink"
  }
  foreach net [concat [list $root_net] [dict get $old nets]] {
    $net setDoNotTouch 0
  }
  foreach iterm $sinks {
    $iterm disconnect
  }
  foreach inst [dict get $old cells] {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
  foreach net [dict get $old nets] {
    odb::dbNet_destroy $net
  }
  foreach iterm [$root_net getITerms] {
    if {![$iterm isOutputSignal]} {
      error "reset tree: [[$iterm getInst] getName] is left on the driver's net"
    }
  }

  # Levels from the leaves up
  set ::reset_tree_nets [list $root_net]
  set ::reset_tree_repeaters 0
  set nodes [lmap iterm $sinks {concat [reset_tree_location $iterm] [list $iterm]}]
  set level 0
  set zoned [expr {[llength $zones] > 0}]
  set counts {}
  while {1} {
    set groups {}
    foreach node $nodes {
      dict lappend groups [expr {$zoned ? [reset_tree_zone {*}[lrange $node 0 1] $zones] : 0}] $node
    }
    if {$zoned && [dict size $groups] == [llength $nodes]} {
      set zoned 0
      continue
    }
    if {!$zoned && [llength $nodes] <= $fanout} break

    set master [lindex $::reset_tree_cells [expr {min($level, [llength $::reset_tree_cells] - 1)}]]
    set diameter [expr {$level == 0 ? $::reset_tree_diameter : 0}]
    set next {}
    set index 0
    dict for {zone members} $groups {
      foreach cluster [reset_tree_split $members $fanout $diameter] {
        lassign [reset_tree_clear {*}[reset_tree_centre $cluster $root $::reset_tree_pull]] x y
        set buffer [reset_tree_cell ${prefix}_[expr {$level + 1}]_[incr index] $master $x $y]
        set net [[reset_tree_output $buffer] getNet]
        foreach member $cluster {
          reset_tree_connect $net $x $y $member $prefix
        }
        lappend next [list $x $y [reset_tree_input $buffer]]
      }
    }
    lappend counts $index
    set nodes $next
    incr level
  }

  # Root and marks
  set top [reset_tree_cell ${prefix}_root [lindex $::reset_tree_cells end] {*}$root]
  [reset_tree_input $top] connect $root_net
  set net [[reset_tree_output $top] getNet]
  foreach node $nodes {
    reset_tree_connect $net {*}$root $node $prefix
  }
  set_dont_touch [lmap net $::reset_tree_nets {get_nets [$net getName]}]
  set_dont_touch [get_cells ${prefix}_*]

  # Sinks kept
  set new [reset_tree_network $root_net $prefix]
  set result [dict create \
    sinks      [llength [dict get $new sinks]] \
    old_cells  [llength [dict get $old cells]] \
    old_depth  [dict get $old deepest] \
    cells      [llength [dict get $new cells]] \
    levels     [lreverse $counts] \
    repeaters  $::reset_tree_repeaters \
    depth      [dict get $new deepest] \
    shallowest [dict get $new shallowest]]
  if {[dict get $result sinks] != [llength $sinks]} {
    error "reset tree: $driver_pin had [llength $sinks] sinks and now has [dict get $result sinks]"
  }
  puts "reset tree $prefix: $result"
  return $result
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

# Cells, depth, late arrival at the reset pins, and the worst recovery and
# removal slack at each corner
proc report_reset_tree {driver_pin prefix corners file} {
  set driver [sta::sta_to_db_pin [get_pins $driver_pin]]
  set tree [reset_tree_network [$driver getNet] $prefix]
  set masters {}
  foreach inst [dict get $tree cells] {
    dict incr masters [[$inst getMaster] getName]
  }

  # Reset pins
  set async {}
  set arrivals {}
  foreach iterm [dict get $tree sinks] {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set recovery 0
    set cell [get_lib_cells -of_objects [get_cells [[$iterm getInst] getName]]]
    if {$cell ne ""} {
      foreach arcs [$cell timing_arc_sets] {
        if {[$arcs role] eq "recovery" && [[$arcs to] name] eq [[$iterm getMTerm] getName]} {
          set recovery 1
        }
      }
    }
    if {!$recovery} continue
    lappend async $pin
    set arrival [get_property $pin arrival_max]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  if {![llength $async]} {
    error "reset tree: $driver_pin reaches no pin with a recovery check"
  }

  set out [open $file w]
  puts $out "reset tree $prefix from $driver_pin"
  puts $out [format "  sinks %d (%d with recovery checks), cells %d, depth %d to %d" \
    [llength [dict get $tree sinks]] [llength $async] [llength [dict get $tree cells]] \
    [dict get $tree shallowest] [dict get $tree deepest]]
  dict for {master count} $masters {
    puts $out [format "  %-16s %4d" $master $count]
  }
  set summary [list prefix $prefix cells [llength [dict get $tree cells]] depth [dict get $tree deepest]]
  if {[llength $arrivals]} {
    set early [tcl::mathfunc::min {*}$arrivals]
    set late [tcl::mathfunc::max {*}$arrivals]
    puts $out [format "  late arrival at the reset pins %.3f to %.3f ns, spread %.3f ns" \
      $early $late [expr {$late - $early}]]
    lappend summary spread [format %.3f [expr {$late - $early}]]
  }
  foreach corner $corners {
    foreach {delay check} {max recovery min removal} {
      with_output_to_variable text {
        report_checks -through [get_pins $driver_pin] -to $async -corner $corner -path_delay $delay \
          -format end
      }
      if {![regexp {(-?[0-9.]+) \((MET|VIOLATED)\)} $text -> slack]} {
        error "reset tree: no $check path through $driver_pin at $corner"
      }
      puts $out [format "  %-4s %-8s worst slack %7.3f ns" $corner $check $slack]
      lappend summary ${corner}_$check $slack
    }
  }
  puts $out ""
  close $out
  foreach corner $corners {
    foreach delay {max min} {
      report_checks -through [get_pins $driver_pin] -to $async -corner $corner -path_delay $delay \
        -fields {slew cap fanout} -digits 3 >> $file
    }
  }
  puts "reset tree report: $summary"
  return $summary
}
