# ============================================================================
# gate_spans.tcl  Clock gates whose registers span band regions
# ============================================================================

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc give_up {text} {
  puts "SPANS FAIL: $text"
  exit 1
}

set database [setting SPANS_DB build/onehunga_bf/cts.odb]
set report   [setting SPANS_REPORT build/checks/gate_spans.rpt]
set sram     RM_IHPSG13_1P_256x64_c2_bm_bist
set gates    {sg13g2_slgcp_1 sg13g2_lgcp_1}

if {![file isfile $database]} {
  give_up "missing $database"
}
read_db $database
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Band regions from the placed SRAMs
# ----------------------------------------------------------------------------

# Each SRAM row has a lower and an upper edge. A point is named by the
# region it stands in (channel N between facing rows, counted from the
# north, the centre gap or the west strip between the columns) and by its
# tier, the number of SRAM rows below it, so that two points on opposite
# sides of a row differ in tier whatever their region.
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram} continue
  set box [$inst getBBox]
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[llength $boxes] != 20} {
  give_up "[llength $boxes] SRAMs in $database, not 20"
}
set row_edges [lsort -unique -integer -index 0 [lmap box $boxes {list [lindex $box 1] [lindex $box 3]}]]
set columns [lsort -unique -integer [lmap box $boxes {lindex $box 0}]]
set width [expr {[lindex $boxes 0 2] - [lindex $boxes 0 0]}]
set gap_x1 [expr {[lindex $columns 0] + $width}]
set gap_x2 [lindex $columns end]
set strip_x2 [lindex $columns 0]

# Rows are listed from the south; channel 1 lies between the two northmost.
proc place_of {x y} {
  set tier 0
  set inside_row 0
  foreach edge $::row_edges {
    lassign $edge low high
    if {$y >= $high} {
      incr tier
    } elseif {$y >= $low} {
      set inside_row 1
    }
  }
  set rows [llength $::row_edges]
  if {$inside_row} {
    if {$x < $::strip_x2} {
      set region "west strip"
    } elseif {$x >= $::gap_x1 && $x < $::gap_x2} {
      set region "centre gap"
    } else {
      set region "over an SRAM"
    }
  } elseif {$tier == 0 || $tier == $rows} {
    set region "outside the band"
  } elseif {($rows - $tier) % 2 == 1} {
    set region "channel [expr {($rows - $tier + 1) / 2}]"
  } else {
    set region "between rows [expr {$rows - $tier}] and [expr {$rows - $tier + 1}]"
  }
  list $region $tier
}

# ----------------------------------------------------------------------------
# Registers behind every clock gate
# ----------------------------------------------------------------------------

# The gated clock is followed through tree buffers and inverters to its
# sinks.
proc sinks_of {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)_} $master]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          set found [concat $found [sinks_of [$out getNet]]]
        }
      }
    } else {
      lappend found $iterm
    }
  }
  return $found
}

set rows_out {}
set spanning 0
set total 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $gates} continue
  set output [$inst findITerm GCLK]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    give_up "clock gate [$inst getName] drives nothing"
  }
  set places {}
  set ys {}
  foreach iterm [sinks_of [$output getNet]] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      give_up "no location for [[$iterm getInst] getName]"
    }
    dict incr places [lindex [place_of $x $y] 0]
    lappend ys $y
  }
  if {![llength $ys]} {
    give_up "clock gate [$inst getName] has no sinks"
  }
  incr total

  # Sinks on both sides of an SRAM row
  set low [tcl::mathfunc::min {*}$ys]
  set high [tcl::mathfunc::max {*}$ys]
  set crossed 0
  foreach edge $row_edges {
    lassign $edge row_low row_high
    if {$low < $row_low && $high >= $row_high} {
      incr crossed
    }
  }
  if {$crossed} {
    incr spanning
  }
  set gate_place [lindex [place_of [[$inst getBBox] xMin] [[$inst getBBox] yMin]] 0]
  lappend rows_out [list $crossed [$inst getName] [llength $ys] $gate_place \
    [join [lmap {region number} $places {format "%s %d" $region $number}] ", "]]
}
if {!$total} {
  give_up "no clock gates in $database"
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

file mkdir [file dirname $report]
set channel [open $report w]
puts $channel "clock gates of $database: $total, of which $spanning have registers on both sides of an SRAM row"
puts $channel ""
puts $channel [format "%-5s %-64s %5s %-18s %s" rows gate sinks "gate in" "sinks by region"]
foreach row [lsort -index 1 [lsort -integer -decreasing -index 0 $rows_out]] {
  lassign $row crossed name count gate_place found
  puts $channel [format "%-5d %-64s %5d %-18s %s" $crossed $name $count $gate_place $found]
}
close $channel
puts "gate spans: $spanning of $total clock gates have registers on both sides of an SRAM row ($report)"
