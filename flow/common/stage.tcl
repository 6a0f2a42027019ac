# ============================================================================
# stage.tcl  Saving and reporting a flow stage
# ============================================================================

# ----------------------------------------------------------------------------
# Save the database, and the DEF that sign-off reads
# ----------------------------------------------------------------------------

proc save_stage {name} {
  write_db  $::build/$name.odb
  write_def $::build/$name.def
}

# Extracted parasitics read at each corner's RC, as sign-off reads them:
# 12% more wire capacitance than nominal at the slow corner and 12% less at
# the fast one
proc read_rc_corners {spef} {
  set source [open $spef]
  set text [read $source]
  close $source
  foreach corner $::session_corners {
    set scale [dict get {slow 1.12 fast 0.88 typ 1.0} $corner]
    if {[regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled] != 1} {
      error "$spef: no capacitance unit line of 1 PF"
    }
    set target [open [file rootname $spef].$corner.spef w]
    puts -nonewline $target $scaled
    close $target
    read_spef -corner $corner [file rootname $spef].$corner.spef
  }
}

# Netlist and estimated parasitics of a stage ahead of routing, one SPEF a
# corner, for the flat clock check across both levels
proc save_estimates {name source} {
  set folder $::build/$name
  file mkdir $folder
  write_verilog $folder/$::design.v
  estimate_parasitics $source -spef_file $folder/estimated.spef
}

# ----------------------------------------------------------------------------
# Timing and size
# ----------------------------------------------------------------------------

proc stage_metrics {name} {
  set block [ord::get_db_block]
  set cells 0
  set area 0.0
  set flops 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} continue
    if {[$master getType] eq "BLOCK"} continue
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    if {[string match $::scan_flop_pattern [$master getName]]} {
      incr flops
    }
  }
  set unit [expr {double([$block getDbUnitsPerMicron])}]
  set area [expr {$area / $unit / $unit}]

  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set tns   [sta::time_sta_ui [sta::total_negative_slack_cmd max]]

  set metrics [dict create \
    stage    $name \
    wns_ns   [format %.3f [expr {min(0.0, $setup)}]] \
    tns_ns   [format %.2f $tns] \
    setup_ns [format %.3f $setup] \
    hold_ns  [format %.3f $hold] \
    cells    $cells \
    flops    $flops \
    area_um2 [format %.0f $area]]
  set file [open $::build/reports/$name.metrics w]
  dict for {key value} $metrics {
    puts $file [format "%-9s %s" $key $value]
  }
  close $file
  puts "metrics $name: $metrics"
  return $metrics
}

proc report_stage {name {paths 20}} {
  set report $::build/reports/$name
  report_checks -path_delay max -group_path_count $paths -fields {slew cap fanout} \
    -digits 3 > $report.setup.rpt
  report_checks -path_delay min -group_path_count $paths -fields {slew cap fanout} \
    -digits 3 > $report.hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.limits.rpt
  report_design_area > $report.area.rpt
  stage_metrics $name
}

# ----------------------------------------------------------------------------
# Clock arrival at the registers
# ----------------------------------------------------------------------------

# A histogram of the registers' clock arrival in steps of 0.1 ns, and the
# port registers' distance from the mean, at each corner.
proc report_clock_spread {name} {
  set file [open $::build/reports/$name.clock.rpt w]
  set found [::clock_arrival::sinks clk]
  set port_cells {}
  foreach cell [concat \
      [get_fanout -from [all_inputs -no_clocks] -endpoints_only -only_cells] \
      [get_fanin -to [all_outputs] -startpoints_only -only_cells]] {
    dict set port_cells [get_full_name $cell] 1
  }
  dict for {corner pins} $found {
    set mean [::clock_arrival::mean $pins]
    set bins {}
    set worst 0.0
    set worst_pin ""
    dict for {pin time} $pins {
      dict incr bins [expr {int(floor($time * 10))}]
      set inst [get_full_name [$pin instance]]
      if {[dict exists $port_cells $inst] && abs($time - $mean) > abs($worst)} {
        set worst [expr {$time - $mean}]
        set worst_pin $inst
      }
    }
    puts $file [format "%-6s registers %d  mean %.3f ns" $corner [dict size $pins] $mean]
    foreach bin [lsort -integer [dict keys $bins]] {
      puts $file [format "  %5.1f ns  %6d" [expr {$bin / 10.0}] [dict get $bins $bin]]
    }
    puts $file [format "  port registers: farthest from the mean %+.3f ns at %s" $worst $worst_pin]
    foreach pin [macro_clock_pins] {
      with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
      if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} continue
      set time [expr {($early + $late) / 2}]
      puts $file [format "  macro clock %s at %.3f ns, %+.3f ns from the mean" \
        [get_full_name $pin] $time [expr {$time - $mean}]]

      # Registers that capture the macro's outputs
      set macro [$pin instance]
      set outputs [get_pins -of_objects $macro -filter "direction == output"]
      set captures {}
      foreach cell [get_fanout -from $outputs -endpoints_only -only_cells] {
        dict set captures [get_full_name $cell] 1
      }
      set earliest ""
      dict for {register arrival} $pins {
        if {![dict exists $captures [get_full_name [$register instance]]]} continue
        if {$earliest eq "" || $arrival < $earliest} {
          set earliest $arrival
        }
      }
      if {$earliest ne ""} {
        puts $file [format "  its capture registers from %.3f ns, %+.3f ns after the macro clock" \
          $earliest [expr {$earliest - $time}]]
      }
    }
  }
  close $file
}

proc macro_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      if {[sta::is_clock $pin]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# ----------------------------------------------------------------------------
# Decoupling and fill
# ----------------------------------------------------------------------------

# Decap cells take decap_share of the free row area before detailed routing,
# where the router sees their Metal1, at the spots of highest drop first.
# They are fixed, so that later legalization moves none of them onto drawn
# wires; the rest of the area is left to repair buffers and, at the end, to
# fill cells. Each entry of cells is a master and its capacitance in pF.
proc insert_decaps {share cells net report} {
  set block [ord::get_db_block]
  set rows 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set rows [expr {$rows + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
  }
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set used [expr {$used + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  set free [expr {$rows - $used}]

  # Capacitance per area of the largest cell sets the target
  lassign $cells largest largest_cap
  set master [[ord::get_db] findMaster $largest]
  set largest_area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set target [expr {$share * $free * $largest_cap / $largest_area}]

  analyze_power_grid -net $net -corner slow
  insert_decap -target_cap $target -cells $cells -net $net

  set count 0
  set area 0.0
  set capacitance 0.0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![dict exists $cells $name]} continue
    $inst setPlacementStatus FIRM
    incr count
    set master [$inst getMaster]
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    set capacitance [expr {$capacitance + [dict get $cells $name]}]
  }
  global_connect

  set file [open $report w]
  puts $file [format "rows_um2        %.0f" $rows]
  puts $file [format "free_um2        %.0f" $free]
  puts $file [format "target_pf       %.1f" $target]
  puts $file [format "decap_cells     %d" $count]
  puts $file [format "decap_area_um2  %.0f" $area]
  puts $file [format "decap_share     %.3f" [expr {$area / $free}]]
  puts $file [format "decap_pf        %.1f" $capacitance]
  close $file
  puts "decap: $count cells, [format %.0f $area] um2, [format %.1f $capacitance] pF"
}

# Fill cells come and go with each repair round, the decap cells stay
proc remove_fill {cells} {
  set removed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $cells} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  puts "fill: $removed cells removed"
}
