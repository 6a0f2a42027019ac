# ============================================================================
# channels.tcl  Band regions and their reports
# ============================================================================

# ----------------------------------------------------------------------------
# Regions of the macro band, found from the placed SRAMs
# ----------------------------------------------------------------------------

# Returns a dict of region name and box {x1 y1 x2 y2} in um: the channels
# between facing macro rows, numbered from the north, the centre gap and the
# west strip.
proc band_regions {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach cell [get_cells -hierarchical -filter "ref_name == $::sram" *] {
    set box [[sta::sta_to_db_inst $cell] getBBox]
    lappend boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
      ord::dbu_to_microns $value
    }]
  }
  set die [$block getDieArea]
  set die_x [ord::dbu_to_microns [$die xMax]]

  set rows [lsort -unique -real [lmap box $boxes {lindex $box 1}]]
  set columns [lsort -unique -real [lmap box $boxes {lindex $box 0}]]
  set height [expr {[lindex $boxes 0 3] - [lindex $boxes 0 1]}]
  set width [expr {[lindex $boxes 0 2] - [lindex $boxes 0 0]}]
  set band_y1 [lindex $rows 0]
  set band_y2 [expr {[lindex $rows end] + $height}]

  set regions {}
  set channel 0
  for {set row [expr {[llength $rows] - 1}]} {$row > 0} {incr row -2} {
    set upper [lindex $rows $row]
    set lower [expr {[lindex $rows [expr {$row - 1}]] + $height}]
    incr channel
    dict set regions "channel $channel" [list 0.0 $lower $die_x $upper]
  }
  dict set regions "centre gap" [list [expr {[lindex $columns 0] + $width}] $band_y1 \
    [lindex $columns end] $band_y2]
  dict set regions "west strip" [list 0.0 $band_y1 [lindex $columns 0] $band_y2]
  return $regions
}

# ----------------------------------------------------------------------------
# Cell use of each region
# ----------------------------------------------------------------------------

proc inside {x y box} {
  lassign $box x1 y1 x2 y2
  expr {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2}
}

proc report_channels {file} {
  set block [ord::get_db_block]
  set regions [band_regions]

  dict for {name box} $regions {
    dict set cells $name 0
    dict set area $name 0.0
    dict set rows $name 0.0
  }

  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_box [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
      ord::dbu_to_microns $value
    }]
    lassign $row_box rx1 ry1 rx2 ry2
    dict for {name region} $regions {
      lassign $region x1 y1 x2 y2
      set w [expr {min($rx2, $x2) - max($rx1, $x1)}]
      set h [expr {min($ry2, $y2) - max($ry1, $y1)}]
      if {$w > 0 && $h > 0} {
        dict set rows $name [expr {[dict get $rows $name] + $w * $h}]
      }
    }
  }

  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    set box [$inst getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set cell_area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    dict for {name region} $regions {
      if {[inside $x $y $region]} {
        dict incr cells $name
        dict set area $name [expr {[dict get $area $name] + $cell_area}]
        break
      }
    }
  }

  set out [open $file w]
  puts $out [format "%-12s %9s %9s %9s %8s %8s" region y1 y2 cells cell_um2 use]
  dict for {name region} $regions {
    lassign $region x1 y1 x2 y2
    set use [expr {[dict get $rows $name] > 0 ? [dict get $area $name] / [dict get $rows $name] : 0.0}]
    puts $out [format "%-12s %9.2f %9.2f %9d %8.0f %8.3f" $name $y1 $y2 \
      [dict get $cells $name] [dict get $area $name] $use]
  }
  close $out
}

# ----------------------------------------------------------------------------
# SRAM read paths
# ----------------------------------------------------------------------------

# The read word of every SRAM is captured at the macro's pin edge, and the
# tree must clock those registers no earlier than the macro.
proc report_sram_reads {file} {
  set out [open $file w]
  set all_outputs {}
  foreach cell [get_cells -hierarchical -filter "ref_name == $::sram" *] {
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    lappend all_outputs {*}$outputs
    set path [find_timing_paths -through $outputs -path_delay max]
    puts $out [format "%-56s %8.3f" [get_full_name $cell] [get_property $path slack]]
  }
  close $out
  report_checks -through $all_outputs -path_delay max -format full_clock_expanded \
    -group_path_count 3 -digits 3 >> $file
}
