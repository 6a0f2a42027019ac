# ============================================================================
# scan.tcl  Scan flop swap and chain stitching by location
# ============================================================================

# ----------------------------------------------------------------------------
# Swap every flop for its scan twin
# ----------------------------------------------------------------------------

# Each flop is replaced in place by a new instance of the scan master, under
# the same name and on the same nets, with its enable on the scan enable
# port. The scan data pins are left open for the stitch.
proc scan_swap {map enable_port} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [[$block findBTerm $enable_port] getNet]

  set masters {}
  dict for {plain scan} $map {
    dict set masters $plain [$db findMaster $scan]
  }

  set count 0
  foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![dict exists $masters $plain]} continue

    set name [$inst getName]
    set twin [odb::dbInst_create $block [dict get $masters $plain] "${name}__scan"]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      [$twin findITerm [[$iterm getMTerm] getName]] connect $net
    }
    [$twin findITerm SCE] connect $enable
    odb::dbInst_destroy $inst
    $twin rename $name
    incr count
  }
  puts "scan: $count flops swapped"
  return $count
}

# ----------------------------------------------------------------------------
# Stitch chains by location
# ----------------------------------------------------------------------------

proc scan_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc scan_output_net {block inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]__scan_q"]
    $q connect $net
  }
  return $net
}

# A flop whose output already leaves the lane, or that is the first stage of
# a synchronizer, never ends a chain.
proc scan_may_end {inst no_tail} {
  foreach pattern $no_tail {
    if {[string match $pattern [$inst getName]]} {
      return 0
    }
  }
  set net [[$inst findITerm Q] getNet]
  if {$net ne "NULL" && [llength [$net getBTerms]]} {
    return 0
  }
  return 1
}

# The chains start and end at flops nearest the pin corner. The others are
# taken in a serpentine over horizontal bands, starting at the pin corner,
# and the serpentine is cut into equal parts, one for each chain.
proc scan_stitch {scan_masters chains band_um corner_um no_tail} {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  lassign $corner_um corner_x corner_y
  set corner_x [expr {round($corner_x * $unit)}]
  set corner_y [expr {round($corner_y * $unit)}]
  set band [expr {round($band_um * $unit)}]

  # Scan flops by distance to the pin corner
  set flops {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} continue
    lassign [scan_center $inst] x y
    set distance [expr {hypot($x - $corner_x, $y - $corner_y)}]
    lappend flops [list $inst $x $y $distance]
  }
  set flops [lsort -real -index 3 $flops]

  # Chain ends
  set heads {}
  set tails {}
  set rest {}
  foreach flop $flops {
    set inst [lindex $flop 0]
    if {[llength $tails] < $chains && [scan_may_end $inst $no_tail]} {
      lappend tails $inst
    } elseif {[llength $heads] < $chains} {
      lappend heads $inst
    } else {
      lappend rest $flop
    }
  }

  # Serpentine, first band right to left
  set keyed {}
  foreach flop $rest {
    lassign $flop inst x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? $x : -$x}]
    lappend keyed [list $inst $row $along]
  }
  set order [lmap item [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {lindex $item 0}]

  # Stitch
  set total [llength $order]
  set lengths {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last [expr {($chain + 1) * $total / $chains - 1}]
    set members [concat [list [lindex $heads $chain]] [lrange $order $first $last] [list [lindex $tails $chain]]]

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$chain\]"]
      $scan_in connect $net
    }
    foreach inst $members {
      [$inst findITerm SCD] connect $net
      set net [scan_output_net $block $inst]
    }

    # The net that tied the output low may also tie register inputs. It
    # stays for them under a name of its own, since checks that set the scan
    # outputs aside go by the port's name.
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set old [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $net
    if {$old ne "NULL"} {
      $old rename "scan_tie_$chain"
      scan_drop_tie $old
    }
    lappend lengths [llength $members]
  }
  puts "scan: $chains chains of [join $lengths {, }] flops"
  return $lengths
}

# The scan outputs were tied low in the RTL. A net left with only its tie
# cell goes, with the cell.
proc scan_drop_tie {net} {
  if {[llength [$net getBTerms]]} return
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend ties [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads} return
  foreach tie $ties {
    if {[llength [[$tie getMaster] getMTerms]] <= 3} {
      odb::dbInst_destroy $tie
    }
  }
  odb::dbNet_destroy $net
}
