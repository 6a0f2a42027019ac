# ============================================================================
# eco_common.tcl  Settings and procedures of both functional ECO stages
# ============================================================================

# The first stage (functional_eco.tcl) edits, places, hooks, repairs and
# routes the routed base; the second (functional_eco_rounds.tcl) times its
# own extraction, repairs and routes again, fills and writes the views.

set eco_prefix       eco_
set eco_tap_cell     sg13g2_buf_2
set eco_fanout       $clock_gate_fanout
set eco_place_rounds 30
# The new cells keep this far from the west die edge, whose strip carries
# the north wires and whose routing the control registers already fill
# (ECO run e7: 914 router violations, all but a few at x 0 to 300 um,
# y 2100 to 2700 um)
set eco_west_keepout 300.0
# Target density of the placer's solve of the new cells: at the base's own
# 0.75 the cells piled against the keepout's edge, where the incremental
# global route left 1,014 tracks of overflow near (288, 2563) um and the
# detailed route 866 violations (ECO run e8)
set eco_place_density 0.55
# Least height of a channel between SRAM rows that takes new cells (um);
# the narrower gaps between face pairs take none
set eco_channel_height 20.0
set eco_route_rounds  8
# From this round of further detailed-route calls on, the nets named in the
# router's violations lose their wires first (ECO run e11 kept 4 shorts on
# net3828 through its last three calls). Past eco_route_rounds it is off:
# in e15 ripping from the third call took 32 violations to 66, and in e19
# from the fifth took 8 to 16 and 49.
set eco_rip_round     9
# Rounds of antenna repair, each followed by the detailed route's rounds
# (ECO run e11 left 2 nets over the ratio after the flow's 2)
set eco_antenna_rounds 4
# Timing rounds on the stage's own extraction after the first route
set eco_timing_rounds 3
# Sizing of the drivers on the worst paths after repair (flow/onehunga_bf/
# sizing.tcl): paths a round and rounds; there start cells keep their size,
# and size_locked_in_place below sizes them where they fit in place
set eco_sizing_paths  100
set eco_sizing_rounds 3
# A new register further than this from every clock leaf with room moves
# beside one (um); reset and other pins take a net with room this near
set eco_clock_reach   100.0
# A start cell that drives new cells further than this drives them through
# a tap buffer beside it (um), and the tap's cell
set eco_tap_reach     120.0
set eco_far_tap_cell  sg13g2_buf_4
if {[info exists ::env(ECO_SETTINGS)] && $::env(ECO_SETTINGS) ne ""} {
  source $::env(ECO_SETTINGS)
}

# Fill and decap cells, which both stages take apart from the logic
set spacer_cells [concat $fill_cells [dict keys $decap_cells]]

proc read_base_parasitics {{folder ""}} {
  if {$folder eq ""} {
    set folder $::env(ECO_PARASITICS)
  }
  foreach corner $::session_corners {
    read_spef -corner $corner $folder/$corner.spef
  }
  read_sdc $::sdc_file
}

proc corner_slack {corner side} {
  with_output_to_variable text {report_checks -path_delay $side -corner $corner -digits 3 -format end}
  set worst ""
  foreach {- slack} [regexp -all -inline -line {\s(-?[0-9]+\.[0-9]+)\s*\(?(?:MET|VIOLATED)} $text] {
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? "none" : $worst}]
}

proc report_slacks {label} {
  foreach corner $::session_corners {
    puts [format "eco: %-8s %-5s setup %s ns, hold %s ns" $label $corner \
      [corner_slack $corner max] [corner_slack $corner min]]
  }
}

proc plain_name {name} {
  string map {\\[ [ \\] ]} $name
}

proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc register_key {name} {
  regsub {\$_\w+_$} [plain_name $name] ""
}

proc is_sequential {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc output_iterms {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_buffer {master} {
  expr {[regexp {^sg13g2_(buf|dlygate)} [$master getName]] && [llength [$master getMTerms]] == 4}
}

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

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc place_new_cells {} {
  detailed_placement
  set moved 0
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $::start_cells $name]} continue
    if {[$inst getLocation] ne [lindex [dict get $::start_cells $name] 0]} {
      puts "eco: start cell $name moved"
      incr moved
    }
  }
  if {$moved} {
    error "eco: $moved start cells moved"
  }
}

# Repair of the ECO's nets. Two further ways were tried and dropped: a
# limit of 300 um on the length of every ECO net (ECO run e17: 263
# buffers, -2.036 ns on estimates, 1,690 router violations), and a buffer
# beside the driver of each long net on a failing path, added between two
# repairs (e18: -7.446 ns after the second). From e20 on, the taps beside
# far drivers come ahead of the first repair.
proc repair_eco_nets {} {
  repair_design -slew_margin $::slew_margin -cap_margin $::cap_margin
  repair_timing -setup -setup_margin $::eco_setup_margin
  size_path_drivers $::eco_sizing_paths $::eco_sizing_rounds
  size_locked_in_place $::eco_sizing_paths $::eco_sizing_rounds
  repair_timing -hold -hold_margin $::eco_hold_margin
}

# The router's search ends with the violations that its iterations left;
# a further call starts again from the drawn wires and works on those
# alone (ECO run e9 ended its first call with violations at the west
# edge; e10 went from 40 to 21 to 8 in two further calls). At most
# eco_route_rounds further calls run, and from round eco_rip_round on the
# nets that the violations name lose their wires first.
proc violation_nets {} {
  set nets {}
  set channel [open $::build/reports/$::stage_output.drc.rpt]
  foreach line [split [read $channel] \n] {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
    foreach word $sources {
      if {[regexp {^net:(.+)$} $word -> name]} {
        dict set nets $name 1
      }
    }
  }
  close $channel
  return [dict keys $nets]
}

proc route_until_clean {} {
  detailed_route -output_drc $::build/reports/$::stage_output.drc.rpt -verbose 1
  set counts [list [detailed_route_num_drvs]]
  for {set round 1} {$round <= $::eco_route_rounds && [detailed_route_num_drvs] > 0} {incr round} {
    # Calls stop once two in a row gained nothing (ECO run e20: 10
    # violations left after its third call, and after its fourth).
    if {[llength $counts] >= 3 && [lindex $counts end] >= [lindex $counts end-2]} {
      puts "eco: [lindex $counts end] router violations after two calls without gain"
      break
    }
    set ripped 0
    if {$round >= $::eco_rip_round} {
      foreach name [violation_nets] {
        set net [$::block findNet $name]
        if {$net eq "NULL"} {
          set net [$::block findNet [db_name $name]]
        }
        if {$net eq "NULL" || [$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
          odb::dbWire_destroy $wire
          incr ripped
        }
      }
    }
    puts "eco: [detailed_route_num_drvs] router violations, detailed route again ($round, $ripped nets ripped up)"
    detailed_route -output_drc $::build/reports/$::stage_output.drc.rpt -verbose 1
    lappend counts [detailed_route_num_drvs]
  }
  set ::last_route_violations [detailed_route_num_drvs]
}

# The repair above times the new nets on placement estimates, which in ECO
# run e11 read +0.04 ns where sign-off's extraction found -3.113 ns. Each
# round here extracts the routed layout with the extractor of the base's
# parasitics (flow/common/extract.tcl) and times it. Where a check misses,
# the round repairs on those parasitics, with the start cells still locked,
# and routes what changed; the last extraction is the one reported.
proc extract_stage {label} {
  set folder $::build/eco_extract/$label
  file mkdir $folder
  write_def $folder/stage.def
  exec env EXTRACT_LEFS=[join [list $::tech_lef $::cell_lef $::sram_lef [file normalize $::lane_lef]]] \
    EXTRACT_DEF=$folder/stage.def EXTRACT_RULES=$::platform/IHP_rcx_patterns.rules \
    EXTRACT_OUT=$folder THREADS=$::threads \
    openroad -no_init -no_splash -exit flow/common/extract.tcl > $folder/extract.log 2>@1
  foreach corner $::session_corners {
    read_spef -corner $corner $folder/$corner.spef
  }
  read_sdc $::sdc_file
  file delete $folder/stage.def $folder/nominal.spef
}

proc limit_violations {} {
  expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] +
        [sta::max_fanout_violation_count]}
}

# Start cells on the worst paths take a larger size of their own kind where
# the wider cell fits at the same place, so that no start cell moves: the
# sites to its right, which the taken-out fill leaves free, must hold no
# other cell, block or blockage, and stay in the row. Repair sizes no
# locked cell, and in ECO run e20 base paths near the new wires read up to
# 0.11 ns less slack than in the base (u_pass_sequencer.u_coefficients.
# carry_q: +0.061 ns in the base, -0.045 ns on the stage's extraction).
proc row_spans {} {
  set spans {}
  foreach inst [$::block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
      lappend ::block_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      continue
    }
    dict lappend spans [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
  }
  return $spans
}

proc fits_in_place {inst width} {
  set box [$inst getBBox]
  set left [$box xMin]
  set right [expr {$left + $width}]
  set bottom [$box yMin]
  set top [$box yMax]
  set inside 0
  foreach row [$::block getRows] {
    set rbox [$row getBBox]
    if {[$rbox yMin] == $bottom && [$rbox xMin] <= $left && [$rbox xMax] >= $right} {
      set inside 1
      break
    }
  }
  if {!$inside} {
    return 0
  }
  if {[dict exists $::row_spans $bottom]} {
    foreach span [dict get $::row_spans $bottom] {
      lassign $span x0 x1 name
      if {$name eq [$inst getName]} continue
      if {$x0 < $right && $x1 > $left} {
        return 0
      }
    }
  }
  foreach item $::block_boxes {
    lassign $item x0 y0 x1 y1
    if {$x0 < $right && $x1 > $left && $y0 < $top && $y1 > $bottom} {
      return 0
    }
  }
  foreach blockage [$::block getBlockages] {
    set bbox [$blockage getBBox]
    if {[$bbox xMin] < $right && [$bbox xMax] > $left && [$bbox yMin] < $top && [$bbox yMax] > $bottom} {
      return 0
    }
  }
  return 1
}

proc size_locked_in_place {paths_per_round rounds} {
  set ::block_boxes {}
  set ::row_spans [row_spans]
  set sized 0
  for {set round 0} {$round < $rounds} {incr round} {
    set paths [find_timing_paths -path_delay max -group_path_count $paths_per_round \
      -endpoint_path_count 1 -slack_max 0 -sort_by_slack]
    if {![llength $paths]} break
    set changed 0
    foreach path $paths {
      set end [get_property $path endpoint]
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set pin_name [get_full_name $pin]
        if {[string first / $pin_name] < 0} continue
        if {[get_property $pin direction] ne "output"} continue
        set cell [get_cells -of_objects $pin]
        set inst [sta::sta_to_db_inst $cell]
        if {[$inst getPlacementStatus] ne "LOCKED" || [$inst isDoNotTouch] ||
            [[$inst getMaster] isBlock] || [is_sequential [$inst getMaster]]} continue
        set lib_cell [get_lib_cells -of_objects $cell]
        set kept [get_name $lib_cell]
        set worst [sta::worst_slack_cmd max]
        set faults [limit_faults]
        set best [get_property $end slack_max]
        set choice $kept
        foreach size [usable_sizes $lib_cell] {
          set master [$::db findMaster $size]
          if {$master eq "NULL" || ![fits_in_place $inst [$master getWidth]]} continue
          replace_cell $cell $size
          set slack [get_property $end slack_max]
          if {$slack > $best + 0.001 && [sta::worst_slack_cmd max] >= $worst - 0.0005 &&
              [limit_faults] <= $faults} {
            set best $slack
            set choice $size
          }
        }
        replace_cell $cell $choice
        if {$choice ne $kept} {
          set box [$inst getBBox]
          set bottom [$box yMin]
          dict lappend ::row_spans $bottom [list [$box xMin] [$box xMax] [$inst getName]]
          puts "eco: start cell [$inst getName] sized in place, $kept to $choice"
          incr changed
          incr sized
        }
      }
    }
    puts [format "eco: sizing in place, round %d, %d start cells, worst slack %.3f ns" \
      [expr {$round + 1}] $changed [expr {[sta::worst_slack_cmd max] * 1e9}]]
    if {!$changed} break
  }
  return $sized
}
