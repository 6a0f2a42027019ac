# ============================================================================
# floorplan.tcl  Top-level die, lanes, macro band and pins
# ============================================================================

set stage_input netlist
source flow/onehunga_bf/setup.tcl
source flow/common/scan.tcl

set db    [ord::get_db]
set block [ord::get_db_block]

proc um {value} {
  return [ord::microns_to_dbu $value]
}

proc snap {value step {direction down}} {
  set count [expr {$value / $step}]
  set count [expr {$direction eq "up" ? ceil($count - 1e-9) : floor($count + 1e-9)}]
  return [expr {round($count) * $step}]
}

# Takes the rows out of a box, keeping the pieces on either side of it
proc clear_rows {x1 y1 x2 y2} {
  set block [ord::get_db_block]
  lassign [lmap value [list $x1 $y1 $x2 $y2] {um $value}] x1 y1 x2 y2
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $y2 || [$box yMax] <= $y1} continue
    if {[$box xMin] >= $x2 || [$box xMax] <= $x1} continue
    set site [$row getSite]
    set step [$row getSpacing]
    lassign [$row getOrigin] origin_x origin_y
    set name [$row getName]
    set orient [$row getOrient]
    set left [expr {($x1 - $origin_x) / $step}]
    set right_x [expr {$origin_x + (($x2 - $origin_x + $step - 1) / $step) * $step}]
    set right [expr {([$box xMax] - $right_x) / $step}]
    odb::dbRow_destroy $row
    if {$left > 0} {
      odb::dbRow_create $block ${name}_w $site $origin_x $origin_y $orient HORIZONTAL $left $step
    }
    if {$right > 0} {
      odb::dbRow_create $block ${name}_e $site $right_x $origin_y $orient HORIZONTAL $right $step
    }
  }
}

proc place_fixed {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Sizes of the lane and the SRAM
# ----------------------------------------------------------------------------

# The lane outline comes from its abstract, so the die follows the lane
# flow's synthesis.
set lane_master [$db findMaster $lane]
set lane_width  [ord::dbu_to_microns [$lane_master getWidth]]
set lane_height [ord::dbu_to_microns [$lane_master getHeight]]

set sram_master [$db findMaster $sram]
set sram_width  [ord::dbu_to_microns [$sram_master getWidth]]
set sram_height [ord::dbu_to_microns [$sram_master getHeight]]

# ----------------------------------------------------------------------------
# Columns
# ----------------------------------------------------------------------------

# Lanes of a row stand a plain channel apart, and the centre gap of the
# band is centred on that channel, so that it holds the pins near both inner
# corners. Where the gap and the west column of SRAMs need more room than
# the lanes leave, the lanes move east. The east column stands at the die
# edge, where a strip of rows would be too narrow to use.
set lane_gap     [snap $lane_channel $site_width]
set centre       [expr {max($west_strip + $lane_width + $lane_gap / 2.0,
                            $west_strip + $sram_width + $centre_gap / 2.0)}]
set lane_west_x  [snap [expr {$centre - $lane_gap / 2.0 - $lane_width}] $site_width up]
set lane_east_x  [expr {$lane_west_x + $lane_width + $lane_gap}]
set centre       [expr {$lane_east_x - $lane_gap / 2.0}]
set sram_west_x  [snap [expr {$centre - $centre_gap / 2.0 - $sram_width}] $site_width down]
set die_width    [expr {max($lane_east_x + $lane_width, $centre + $centre_gap / 2.0 + $sram_width + $east_margin)}]
set die_width    [snap $die_width $site_width up]
set sram_east_x  [expr {$die_width - $east_margin - $sram_width}]
set gap_west     [expr {$sram_west_x + $sram_width}]
set gap_east     $sram_east_x

# ----------------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------------

# Channels are whole rows, and every channel and lane edge lies on the row
# grid. Each SRAM row stands pin_clearance off its channel, and the face
# pairs are stacked from the south with back_gap or more between them.
# Rows alternate from an N row at y 0. A channel that starts on an N row and
# holds an even number of rows turns the P-well halves of both its edge rows
# to the SRAMs, whose N-well reaches past their outline (NW.b1).
set channel_step [expr {$channel_rows_even ? 2 * $row_height : $row_height}]
set approach   [snap [expr {$sram_height + $pin_clearance + $band_gap}] $row_height up]
set pair_count [llength $face_pairs]
set channels   {}
set bottom     [snap [expr {$lane_height + $approach}] $channel_step up]
foreach pair $face_pairs {
  if {$channel_rows_even && [lindex $pair 2] % 2} {
    error "channel of [lindex $pair 0] has [lindex $pair 2] rows, not an even number"
  }
}
for {set p [expr {$pair_count - 1}]} {$p >= 0} {incr p -1} {
  set height [expr {[lindex $face_pairs $p 2] * $row_height}]
  dict set channels $p [list $bottom $height]
  set upper_top [expr {$bottom + $height + $pin_clearance + $sram_height}]
  set bottom [snap [expr {$upper_top + $back_gap + $sram_height + $pin_clearance}] $channel_step up]
}
lassign [dict get $channels 0] north_channel north_height
set north_lane_y [expr {$north_channel + $north_height + $approach}]
set die_height   [expr {$north_lane_y + $lane_height}]

# Channel bottom and height of face pair p, counted from the north
proc channel_bottom {p} {
  return [lindex [dict get $::channels $p] 0]
}
proc channel_height {p} {
  return [lindex [dict get $::channels $p] 1]
}

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height] -site $site

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_x_pitch -y_offset 0 -y_pitch $track_y_pitch
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0

# ----------------------------------------------------------------------------
# Lanes
# ----------------------------------------------------------------------------

foreach {name row column orient} $lane_places {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "lane instance $name not found"
  }
  set x [expr {$column eq "west" ? $lane_west_x : $lane_east_x}]
  set y [expr {$row eq "south" ? 0.0 : $north_lane_y}]
  place_fixed $inst $x $y $orient
}

# Every lane pin must lie on a top track of its own layer in all four
# orientations.
set off_track 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $lane} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    foreach shape [$iterm getGeometries] {
      set box [lindex $shape 1]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      if {$x % [um $track_x_pitch] != 0} {
        incr off_track
      }
    }
  }
}
if {$off_track} {
  error "$off_track lane pin shapes lie off the vertical track grid"
}

# ----------------------------------------------------------------------------
# Macro band
# ----------------------------------------------------------------------------

# Bank number of an SRAM: the last number in its instance name
proc bank_of {name} {
  set numbers [regexp -all -inline {\d+} [string map {256x64 {}} $name]]
  return [lindex $numbers end]
}

set band_map {}
set taken {}
set placed_srams 0
for {set p 0} {$p < $pair_count} {incr p} {
  lassign [lindex $face_pairs $p] pattern banks rows units
  set bottom [channel_bottom $p]
  set upper [expr {$bottom + [channel_height $p] + $pin_clearance}]
  set lower [expr {$bottom - $pin_clearance - $sram_height}]
  set slots [list \
    [list $sram_west_x $upper R0] \
    [list $sram_east_x $upper R0] \
    [list $sram_west_x $lower MX] \
    [list $sram_east_x $lower MX]]

  set cells [get_cells -hierarchical -filter "ref_name == $sram" $pattern]
  foreach cell $cells {
    set name [get_full_name $cell]
    set slot [lsearch -exact $banks [bank_of $name]]
    if {$slot < 0} continue
    if {[dict exists $taken $p $slot]} {
      error "$name and [dict get $taken $p $slot] map to the same band slot"
    }
    dict set taken $p $slot $name
    lassign [lindex $slots $slot] x y orient
    place_fixed [sta::sta_to_db_inst $cell] $x $y $orient
    lappend band_map [list [expr {$p + 1}] $name $x $y $orient]
    incr placed_srams
  }
}
if {$placed_srams != [llength [get_cells -hierarchical -filter "ref_name == $sram" *]]} {
  error "$placed_srams SRAMs mapped to the band, design has [llength [get_cells -hierarchical -filter "ref_name == $sram" *]]"
}

# ----------------------------------------------------------------------------
# Rows around the macros and strips
# ----------------------------------------------------------------------------

cut_rows -halo_width_x [lindex $macro_halo 0] -halo_width_y [lindex $macro_halo 1]

# The channels between the lanes stay plain, and so does the west strip
# beside the lanes, which carries the AXI wires to the band: routing only.
# They lose their rows, so that no rail vias stand in their tracks.
set plain_west [expr {$lane_west_x + $lane_width}]
foreach {y1 y2} [list 0 $lane_height $north_lane_y $die_height] {
  clear_rows $plain_west $y1 $lane_east_x $y2
  clear_rows 0 $y1 $lane_west_x $y2
  clear_rows [expr {$lane_east_x + $lane_width}] $y1 $die_width $y2
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set channel3 [channel_bottom 2]
set channel4 [channel_bottom 3]

set_io_pin_constraint -pin_names [get_ports $pins_west] \
  -region left:$channel3-[expr {$channel3 + [channel_height 2]}]
set_io_pin_constraint -pin_names [get_ports $pins_east] \
  -region right:$channel4-[expr {$channel4 + [channel_height 3]}]
set_io_pin_constraint -pin_names [get_ports $pins_north] \
  -region top:0-$lane_west_x

place_pins -hor_layers $pin_hor_layers -ver_layers $pin_ver_layers -corner_avoidance 0

# ----------------------------------------------------------------------------
# Scan flops and power grid
# ----------------------------------------------------------------------------

# The swap comes before the power grid, which the swap does not survive.
scan_swap $scan_map scan_en
set pdn_band_straps {}
source flow/onehunga_bf/pdn.tcl

# ----------------------------------------------------------------------------
# Floorplan record
# ----------------------------------------------------------------------------

set file [open $build/reports/floorplan.rpt w]
puts $file [format "%-22s %10.2f x %.2f um" die $die_width $die_height]
puts $file [format "%-22s %10.2f x %.2f um" lane $lane_width $lane_height]
puts $file [format "%-22s %10.2f to %.2f um" "lanes west column" $lane_west_x [expr {$lane_west_x + $lane_width}]]
puts $file [format "%-22s %10.2f to %.2f um" "lanes east column" $lane_east_x [expr {$lane_east_x + $lane_width}]]
puts $file [format "%-22s %10.2f to %.2f um" "plain channel" $plain_west $lane_east_x]
puts $file [format "%-22s %10.2f to %.2f um" "west strip" 0.0 $sram_west_x]
puts $file [format "%-22s %10.2f to %.2f um" "centre gap" $gap_west $gap_east]
puts $file [format "%-22s %10.2f to %.2f um" "east of lanes" [expr {$lane_east_x + $lane_width}] $die_width]
puts $file [format "%-22s %10.2f to %.2f um" "south lanes" 0.0 $lane_height]
puts $file [format "%-22s %10.2f to %.2f um" band [expr {[channel_bottom [expr {$pair_count - 1}]] - $pin_clearance - $sram_height}] \
  [expr {$north_channel + $north_height + $pin_clearance + $sram_height}]]
puts $file [format "%-22s %10.2f to %.2f um" "north lanes" $north_lane_y $die_height]
for {set p 0} {$p < $pair_count} {incr p} {
  set bottom [channel_bottom $p]
  puts $file [format "%-22s %10.2f to %.2f um  %s" "channel [expr {$p + 1}]" $bottom \
    [expr {$bottom + [channel_height $p]}] [lindex $face_pairs $p 3]]
}
puts $file ""
foreach entry [lsort -index 0 -integer $band_map] {
  lassign $entry pair name x y orient
  puts $file [format "pair %d  %-48s %8.2f %8.2f %s" $pair $name $x $y $orient]
}
close $file

save_stage floorplan
