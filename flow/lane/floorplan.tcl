# ============================================================================
# floorplan.tcl  Lane outline, SRAM, tracks, pins and scan swap
# ============================================================================

set stage_input netlist
source flow/lane/setup.tcl
source flow/common/scan.tcl

set block [ord::get_db_block]
set db    [ord::get_db]
set unit  [expr {double([$block getDbUnitsPerMicron])}]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Buffer trees of synthesis go here, and repair builds them again by place.
remove_buffers

proc master_area {master} {
  expr {[$master getWidth] * [$master getHeight] / $::unit / $::unit}
}

set logic_area 0.0
set scan_growth 0.0
set flop_count 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  set logic_area [expr {$logic_area + [master_area $master]}]
  if {[dict exists $scan_map [$master getName]]} {
    set twin [$db findMaster [dict get $scan_map [$master getName]]]
    set scan_growth [expr {$scan_growth + [master_area $twin] - [master_area $master]}]
    incr flop_count
  }
}
if {[llength $macros] != 1} {
  error "floorplan: expected one SRAM, found [llength $macros] macros"
}
set sram_inst   [lindex $macros 0]
set sram_master [$sram_inst getMaster]
set sram_w [expr {[$sram_master getWidth] / $unit}]
set sram_h [expr {[$sram_master getHeight] / $unit}]
lassign $sram_halo halo_x halo_y

# The SRAM sits on the bottom edge of the core, so its halo counts on three
# sides only.
set scan_area  [expr {$logic_area + $scan_growth}]
set sram_area  [expr {($sram_w + 2 * $halo_x) * ($sram_h + $halo_y)}]
set core_need  [expr {$scan_area / $start_util + $sram_area}]
set rows_need  [expr {int(ceil($core_need / $lane_width / $row_height))}]
set derived_height [expr {$rows_need * $row_height + 2 * $core_margin}]
set height [expr {$lane_height > 0 ? $lane_height : $derived_height}]
set height [format %.2f $height]
set core_top [format %.2f [expr {$height - $core_margin}]]

set outline [open $build/reports/floorplan.outline w]
foreach {label value} [list \
    "cells after buffer removal"      [llength [$block getInsts]] \
    "flops"                           $flop_count \
    "logic area, plain flops (um2)"   [format %.0f $logic_area] \
    "scan flop growth (um2)"          [format %.0f $scan_growth] \
    "logic area with scan (um2)"      [format %.0f $scan_area] \
    "starting utilization"            $start_util \
    "SRAM with halo (um2)"            [format %.0f $sram_area] \
    "core needed (um2)"               [format %.0f $core_need] \
    "width (um)"                      $lane_width \
    "rows needed"                     $rows_need \
    "edge margins, together (um)"     [expr {2 * $core_margin}] \
    "derived height (um)"             [format %.2f $derived_height] \
    "height used (um)"                $height \
    "utilization of the core"         [format %.3f [expr {$scan_area / ($lane_width * ($core_top - $core_margin) - $sram_area)}]]] {
  puts $outline [format "%-32s %s" $label $value]
}
close $outline

# A free row at the bottom and at the top keeps the outer rails, which are
# centred on the row edges, and the straps that end on them inside the
# outline.
initialize_floorplan -site $site \
  -die_area  [list 0 0 $lane_width $height] \
  -core_area [list 0 $core_margin $lane_width $core_top]

# ----------------------------------------------------------------------------
# Tracks
# ----------------------------------------------------------------------------

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_x_pitch -y_offset 0 -y_pitch $track_y_pitch
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# ----------------------------------------------------------------------------
# SRAM
# ----------------------------------------------------------------------------

# The sine table feeds the phase generator and is written from the cfg pins,
# so it sits on the bottom edge just left of the pin span, turned so that
# its pins face up into the logic.
set sram_x [expr {floor(($lane_width - $pin_span - $sram_gap_pins - $sram_w) / $site_width) * $site_width}]
place_macro -macro_name [$sram_inst getName] -location [list $sram_x $core_margin] -orientation $sram_orient -exact
$sram_inst setPlacementStatus FIRM

cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set signal_ports {}
foreach group $pin_groups {
  foreach pattern $group {
    set pattern [string map {[ \\[ ] \\]} $pattern]
    set names {}
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
      }
    }
    lappend signal_ports {*}[lsort -dictionary $names]
  }
}
set all_signals [lmap bterm [$block getBTerms] {
  expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : [$bterm getName]}
}]
if {[llength $signal_ports] != [llength $all_signals]} {
  error "floorplan: pin groups name [llength $signal_ports] of [llength $all_signals] ports"
}

# Pins take one track each, leftwards from the corner, Metal2 on even tracks
# and Metal4 on odd ones. The lane width and its placement at the top are on
# the 0.48 um grid, so every pin stays on a track when the lane is mirrored.
set last_track [expr {int(round($lane_width / $track_x_pitch))}]
set first_track [expr {$last_track - $pin_first_track - [llength $signal_ports] + 1}]
if {$lane_width - $first_track * $track_x_pitch > $pin_span} {
  error "floorplan: [llength $signal_ports] pins do not fit in $pin_span um"
}
set tracks {}
for {set track $first_track} {[llength $tracks] < [llength $signal_ports]} {incr track} {
  lappend tracks $track
}

lassign $pin_size pin_w pin_h
foreach name $signal_ports track $tracks {
  set layer [lindex $pin_layers [expr {$track % 2}]]
  set x [format %.3f [expr {$track * $track_x_pitch}]]
  place_pin -pin_name $name -layer $layer -location [list $x [expr {$pin_h / 2}]] -pin_size $pin_size
}
puts "pins: [llength $signal_ports] on tracks [lindex $tracks 0] to [lindex $tracks end]"

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

# The swap comes before the power grid, which the swap does not survive.
scan_swap $scan_map scan_en

save_stage floorplan
stage_metrics floorplan
