# ============================================================================
# row_crossings.tcl  Nets and upright tracks across each SRAM row
# ============================================================================

proc give_up {text} {
  set line "ROW CROSSINGS FAIL: $text"
  if {[info exists ::report_file]} {
    set file [open $::report_file w]
    puts $file $line
    close $file
  }
  puts $line
  exit 1
}

foreach name {ROWS_DB ROWS_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    give_up "$name is not set"
  }
}
set database $::env(ROWS_DB)
set out      $::env(ROWS_OUT)
file mkdir $out
set report_file $out/row_crossings.rpt
set nets_file $out/row_crossings.nets
file delete -force $report_file $nets_file

source flow/onehunga_bf/settings.tcl
source flow/onehunga_bf/channels.tcl
set_thread_count $threads

# Groups listed for each row, and the regions that must be open in every row
set top_groups 10
set open_regions {"west strip" "centre gap"}

# ----------------------------------------------------------------------------
# Libraries and database
# ----------------------------------------------------------------------------

# Only the first flow corner is read. The libraries tell the clock pins of
# the cells, the SRAM and the lane.
set corner [lindex $flow_corners 0]
set libraries {}
foreach {name cell_lib sram_lib lane_lib} $corners {
  if {$name ne $corner} continue
  set libraries [list $platform/lib/$cell_lib.lib $sram_kit/lib/$sram_lib.lib $lane_views/$lane_lib.lib]
}
if {![llength $libraries]} {
  give_up "corner $corner is not in the settings"
}
foreach file [concat $libraries [list $database]] {
  if {![file isfile $file] || [file size $file] == 0} {
    give_up "missing or empty input $file"
  }
}
foreach library $libraries {
  read_liberty $library
}
read_db $database

set block [ord::get_db_block]
if {$block eq "NULL"} {
  give_up "$database holds no block"
}
set tech [[ord::get_db] getTech]

proc um {value} {
  return [ord::dbu_to_microns $value]
}

# Display name of an instance or net, without the escapes of the netlist
proc plain {name} {
  return [string map {\\ {}} $name]
}

# ----------------------------------------------------------------------------
# Regions and rows
# ----------------------------------------------------------------------------

# Blocks (SRAMs and lanes) with their boxes in database units
set blocks {}
set sram_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set box [$inst getBBox]
  lappend blocks [list $inst [$master getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$master getName] eq $sram} {
    incr sram_count
  }
}
if {!$sram_count} {
  give_up "no instance of $sram in $database"
}

if {[catch {band_regions} regions]} {
  give_up "no band regions in $database: $regions"
}
set channel_names [lsort -dictionary [lsearch -all -inline [dict keys $regions] "channel *"]]
foreach name $open_regions {
  if {![dict exists $regions $name]} {
    give_up "region '$name' not found among [dict keys $regions]"
  }
}
if {![llength $channel_names]} {
  give_up "no channels found among the band regions"
}
lassign [dict get $regions "centre gap"] - band_y1 - band_y2

# Stretches of the band between neighbouring channels, and between the
# outer channels and the band edges, from the north
set stretches {}
set upper_edge $band_y2
set upper_name "band top"
foreach name $channel_names {
  lassign [dict get $regions $name] - y1 - y2
  lappend stretches [list $y2 $upper_edge $name $upper_name]
  set upper_edge $y1
  set upper_name $name
}
lappend stretches [list $band_y1 $upper_edge "band bottom" $upper_name]

# A row is the span of the SRAMs in a stretch. Two rows that stand back to
# back between two channels make one row here, since a net that crosses one
# crosses both.
set rows {}
set placed 0
foreach stretch $stretches {
  lassign $stretch y1 y2 south north
  set srams {}
  set row_y1 ""
  set row_y2 ""
  foreach entry $blocks {
    lassign $entry inst master x1 b1 x2 b2
    if {$master ne $sram} continue
    set middle [um [expr {($b1 + $b2) / 2}]]
    if {$middle <= $y1 || $middle >= $y2} continue
    lappend srams [plain [$inst getName]]
    set row_y1 [expr {$row_y1 eq "" ? $b1 : min($row_y1, $b1)}]
    set row_y2 [expr {$row_y2 eq "" ? $b2 : max($row_y2, $b2)}]
  }
  if {![llength $srams]} {
    puts "no SRAM between $north and $south, not a row"
    continue
  }
  incr placed [llength $srams]
  lappend rows [dict create north $north south $south y1 $row_y1 y2 $row_y2 \
    middle [expr {($row_y1 + $row_y2) / 2}] srams [lsort -dictionary $srams]]
}
if {![llength $rows]} {
  give_up "no SRAM rows found between the channels"
}
if {$placed != $sram_count} {
  give_up "[expr {$sram_count - $placed}] of $sram_count SRAMs lie in no row between the channels"
}

# The lanes name the ends of the band where they stand beyond it
foreach entry $blocks {
  lassign $entry inst master x1 b1 x2 b2
  if {$master ne $lane} continue
  if {[um $b1] >= $band_y2} {
    set north_end "north lanes"
  } elseif {[um $b2] <= $band_y1} {
    set south_end "south lanes"
  }
}
set rows [lmap row $rows {
  if {[info exists north_end] && [dict get $row north] eq "band top"} {
    dict set row north $north_end
  }
  if {[info exists south_end] && [dict get $row south] eq "band bottom"} {
    dict set row south $south_end
  }
  set row
}]

# ----------------------------------------------------------------------------
# Upright layers and their tracks
# ----------------------------------------------------------------------------

# The vertical layers among the flow's signal layers
if {![regexp {^(\S+)-(\S+)$} $signal_layers -> bottom_name top_name]} {
  give_up "signal layers '$signal_layers' do not read as BOTTOM-TOP"
}
set bottom_layer [$tech findLayer $bottom_name]
set top_layer [$tech findLayer $top_name]
if {$bottom_layer eq "NULL" || $top_layer eq "NULL"} {
  give_up "signal layers $signal_layers not in the technology"
}
set layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  set level [$layer getRoutingLevel]
  if {$level < [$bottom_layer getRoutingLevel] || $level > [$top_layer getRoutingLevel]} continue
  if {[$layer getDirection] ne "VERTICAL"} continue
  lappend layers [$layer getName]
}
if {![llength $layers]} {
  give_up "no vertical layer among the signal layers $signal_layers"
}

set tracks {}
foreach name $layers {
  set layer [$tech findLayer $name]
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL" || [$grid getNumGridPatternsX] == 0} {
    give_up "no vertical track grid on $name"
  }
  set positions {}
  for {set i 0} {$i < [$grid getNumGridPatternsX]} {incr i} {
    lassign [$grid getGridPatternX $i] origin count step
    for {set k 0} {$k < $count} {incr k} {
      lappend positions [expr {$origin + $k * $step}]
    }
  }
  dict set tracks $name [lsort -integer -unique $positions]
}

# ----------------------------------------------------------------------------
# Openings of each row
# ----------------------------------------------------------------------------

set die [$block getDieArea]
set die_x1 [$die xMin]
set die_x2 [$die xMax]

proc region_of {x1 x2} {
  set middle [um [expr {($x1 + $x2) / 2}]]
  foreach name $::open_regions {
    lassign [dict get $::regions $name] a - b -
    if {$middle > $a && $middle < $b} {
      return $name
    }
  }
  return [format "x %.2f to %.2f" [um $x1] [um $x2]]
}

# Stretches of the die width that no block covers anywhere in the row
set rows [lmap row $rows {
  set covers {}
  foreach entry $blocks {
    lassign $entry inst master x1 b1 x2 b2
    if {$b2 <= [dict get $row y1] || $b1 >= [dict get $row y2]} continue
    lappend covers [list $x1 $x2]
  }
  set openings {}
  set x $die_x1
  foreach cover [lsort -integer -index 0 $covers] {
    lassign $cover x1 x2
    if {$x1 > $x} {
      lappend openings [list [region_of $x $x1] $x $x1]
    }
    set x [expr {max($x, $x2)}]
  }
  if {$x < $die_x2} {
    lappend openings [list [region_of $x $die_x2] $x $die_x2]
  }
  dict set row openings $openings
  set row
}]
foreach row $rows {
  set names [lmap opening [dict get $row openings] {lindex $opening 0}]
  foreach name $open_regions {
    if {$name ni $names} {
      give_up "the $name is not open in the row between [dict get $row north] and [dict get $row south]"
    }
  }
}

# ----------------------------------------------------------------------------
# Shapes that take upright tracks
# ----------------------------------------------------------------------------

# Supply wires and vias of the top, routing blockages, and the metal of the
# blocks, each as an x interval with its y span, by layer
set supply_shapes {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set names [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set names [list [[$box getTechLayer] getName]]
      }
      foreach name $names {
        if {$name ni $layers} continue
        dict lappend supply_shapes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
if {![dict size $supply_shapes]} {
  give_up "no supply wires or vias on [join $layers { or }] in $database"
}
foreach layer $layers {
  if {![dict exists $supply_shapes $layer]} {
    dict set supply_shapes $layer {}
  }
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [$box getTechLayer]
  if {$layer eq "NULL" || [$layer getName] ni $layers} continue
  dict lappend supply_shapes [$layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Metal of a block on the vertical layers: its obstructions and its pins
proc block_shapes {inst} {
  set shapes {}
  set transform [$inst getTransform]
  set boxes [[$inst getMaster] getObstructions]
  foreach mterm [[$inst getMaster] getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
  }
  foreach box $boxes {
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getName] ni $::layers} continue
    set rect [odb::Rect]
    $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    $transform apply $rect
    dict lappend shapes [$layer getName] [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
  }
  return $shapes
}

# A track is free across the row when a wire on it, with its spacing on
# either side, meets none of the shapes anywhere in the row's height.
proc free_tracks {name x1 x2 y1 y2 shapes} {
  set layer [$::tech findLayer $name]
  set half [expr {[$layer getWidth] / 2}]
  set reach [expr {$half + [$layer getSpacing]}]
  set taken {}
  foreach shape $shapes {
    lassign $shape a b c d
    if {$d <= $y1 || $b >= $y2 || $c + $reach <= $x1 || $a - $reach >= $x2} continue
    lappend taken [list [expr {$a - $reach}] [expr {$c + $reach}]]
  }
  set taken [lsort -integer -index 0 $taken]
  set inside 0
  set free 0
  foreach x [dict get $::tracks $name] {
    if {$x - $half < $x1 || $x + $half > $x2} continue
    incr inside
    set blocked 0
    foreach interval $taken {
      lassign $interval a c
      if {$a >= $x} break
      if {$c > $x} {
        set blocked 1
        break
      }
    }
    if {!$blocked} {
      incr free
    }
  }
  return [list $inside $free]
}

set block_metal {}
foreach entry $blocks {
  lassign $entry inst master
  if {$master ne $sram} continue
  dict set block_metal [$inst getName] [block_shapes $inst]
}

# Open tracks lie between the blocks and lose those that the supply takes.
# Tracks over an SRAM are listed apart: they are free of the SRAM's own
# metal (the gaps between its Metal4 supply stripes) and of the top's supply
# over it. A lane in a row blocks its whole width.
set rows [lmap row $rows {
  set y1 [dict get $row y1]
  set y2 [dict get $row y2]
  set open 0
  set lines {}
  foreach opening [dict get $row openings] {
    lassign $opening name x1 x2
    set counts {}
    foreach layer $layers {
      lassign [free_tracks $layer $x1 $x2 $y1 $y2 [dict get $supply_shapes $layer]] inside free
      lappend counts $layer $inside $free
      incr open $free
    }
    lappend lines [list $name $x1 $x2 $counts]
  }

  # SRAMs that stand one above the other in the row share their columns
  set columns {}
  foreach entry $blocks {
    lassign $entry inst master x1 b1 x2 b2
    if {$master ne $sram || $b2 <= $y1 || $b1 >= $y2} continue
    dict lappend columns [list $x1 $x2] $inst
  }
  set over 0
  dict for {span insts} $columns {
    lassign $span x1 x2
    set counts {}
    foreach layer $layers {
      set shapes [dict get $supply_shapes $layer]
      foreach inst $insts {
        set metal [dict get $block_metal [$inst getName]]
        if {[dict exists $metal $layer]} {
          lappend shapes {*}[dict get $metal $layer]
        }
      }
      lassign [free_tracks $layer $x1 $x2 $y1 $y2 $shapes] inside free
      lappend counts $layer $inside $free
      incr over $free
    }
    set names [lmap inst $insts {plain [$inst getName]}]
    lappend lines [list "over [join [lsort -dictionary $names] {, }]" $x1 $x2 $counts]
  }
  dict set row track_lines $lines
  dict set row open $open
  dict set row over $over
  set row
}]
foreach row $rows {
  if {[dict get $row open] == 0} {
    give_up "no free vertical track in the openings of the row between [dict get $row north] and [dict get $row south]"
  }
}

# ----------------------------------------------------------------------------
# Clock pins
# ----------------------------------------------------------------------------

# A net is a clock net when its type says so (the tree and the clock plan
# set it) or when it reaches a clock pin of a library cell.
set clock_pins {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set cell [get_lib_cells -quiet */[$master getName]]
    if {![llength $cell]} continue
    foreach port [get_lib_pins -quiet -of_objects $cell] {
      if {[get_property $port is_clock]} {
        dict set clock_pins [$master getName]/[get_property $port name] 1
      }
    }
  }
}
if {![dict size $clock_pins]} {
  give_up "the libraries name no clock pin"
}

# ----------------------------------------------------------------------------
# Owners of the nets
# ----------------------------------------------------------------------------

# Module of an instance name: its leading instance names (u_...), after a
# leading generate scope. u_transpose_buffer.u_plane_b.g_bank[0].u_sram.u_macro
# belongs to u_transpose_buffer.u_plane_b.
proc module_of {name} {
  set module {}
  foreach part [split [plain $name] .] {
    if {![string match u_* $part] && !([llength $module] == 0 && [string match g_* $part])} break
    lappend module $part
  }
  if {[llength $module] == 1 && [string match g_* [lindex $module 0]]} {
    return ""
  }
  return [join $module .]
}

# The flow's buffers and the synthesized gates carry no hierarchy. A net
# they drive takes the module that most of the driver's inputs come from,
# found back through the fan-in until a named cell is met.
interp recursionlimit {} 20000
set owners {}
set tracing {}
proc owner {net} {
  if {[dict exists $::owners $net]} {
    return [dict get $::owners $net]
  }
  if {[dict exists $::tracing $net]} {
    return ""
  }
  dict set ::tracing $net 1
  set owner ""
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      break
    }
  }
  if {$driver eq ""} {
    set owner [expr {[llength [$net getBTerms]] ? "ports" : "undriven"}]
  } else {
    set owner [module_of [$driver getName]]
    if {$owner eq ""} {
      set votes {}
      set inputs 0
      foreach iterm [$driver getITerms] {
        if {![$iterm isInputSignal]} continue
        set input [$iterm getNet]
        if {$input eq "NULL" || [dict exists $::clock_nets $input]} continue
        incr inputs
        set from [owner $input]
        if {$from ne ""} {
          dict incr votes $from
        }
      }
      if {[dict size $votes]} {
        set owner [lindex [lsort -stride 2 -index 1 -integer -decreasing \
          [lsort -stride 2 -index 0 $votes]] 0]
      } elseif {!$inputs} {
        set owner "constants"
      }
    }
  }
  dict unset ::tracing $net
  dict set ::owners $net $owner
  return $owner
}

# ----------------------------------------------------------------------------
# Pins of each net
# ----------------------------------------------------------------------------

# The SRAM's test clock is tied off: a constant on a clock pin is no clock.
proc tie_cell {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return 0
    }
  }
  return 1
}

set clock_nets {}
set clock_sources {type 0 pins 0 tied 0}
set spans {}
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type in {POWER GROUND}} continue
  set clock [expr {$type eq "CLOCK"}]
  set tied 0
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isSpecial]} continue
    set inst [$iterm getInst]
    set key [[$inst getMaster] getName]/[[$iterm getMTerm] getName]
    if {[dict exists $clock_pins $key]} {
      set clock 1
    }
    if {[$iterm isOutputSignal] && [tie_cell $inst]} {
      set tied 1
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [$inst getBBox]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $ys] < 2} continue
  if {$clock && $tied} {
    set clock 0
    dict incr clock_sources tied
  }
  if {$clock} {
    dict set clock_nets $net 1
    dict incr clock_sources [expr {$type eq "CLOCK" ? "type" : "pins"}]
  }
  lappend spans [list $net $clock [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
}
if {![llength $spans]} {
  give_up "no signal nets with pins in $database"
}

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# The SRAM's signal pins lie on its face, no deeper than this
set face 0
set sram_master [[ord::get_db] findMaster $sram]
set sram_height [$sram_master getHeight]
foreach mterm [$sram_master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set face [expr {max($face, min([$box yMax], $sram_height - [$box yMin]))}]
    }
  }
}

# A net crosses a row at its middle when it has pins on both sides of the
# row's middle line, and crosses it through when it has pins at or beyond
# both faces. Nets that cross only at the middle end at cells in the centre
# gap or the west strip beside the row, such as the lane pin buffers.
set crossing {}
set index 0
set rows [lmap row $rows {
  incr index
  dict set row index $index
  set middle [dict get $row middle]
  set north_face [expr {[dict get $row y2] - $face}]
  set south_face [expr {[dict get $row y1] + $face}]
  set signals 0
  set through 0
  set clocks 0
  set clocks_through 0
  set groups {}
  foreach span $spans {
    lassign $span net clock low high
    if {$low >= $middle || $high <= $middle} continue
    set whole [expr {$low <= $south_face && $high >= $north_face}]
    if {$clock} {
      incr clocks
      incr clocks_through $whole
      continue
    }
    incr signals
    incr through $whole
    set group [owner $net]
    if {$group eq ""} {
      set group "unnamed"
    }
    set driver_y ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [$iterm getAvgXY] found x driver_y
        break
      }
    }
    if {$driver_y eq ""} {
      foreach bterm [$net getBTerms] {
        set driver_y [[$bterm getBBox] yMin]
      }
    }
    dict incr groups [list $group all]
    dict incr groups [list $group through] $whole
    dict incr groups [list $group [expr {$driver_y > $middle ? "north" : "south"}]]
    lappend crossing [list $index [plain [$net getName]] $group $whole \
      [um $driver_y] [um $low] [um $high]]
  }
  dict set row signals $signals
  dict set row through $through
  dict set row clocks $clocks
  dict set row clocks_through $clocks_through
  dict set row groups $groups
  set row
}]

# ----------------------------------------------------------------------------
# Where the modules sit
# ----------------------------------------------------------------------------

# Named cells (registers, clock gates, SRAMs) of each module by region
proc region_at {x y} {
  set x [um $x]
  set y [um $y]
  dict for {name box} $::regions {
    if {[inside $x $y $box]} {
      return $name
    }
  }
  return "elsewhere"
}

set listed {}
foreach row $rows {
  set groups [dict get $row groups]
  set names [lsort -unique [lmap key [dict keys $groups] {lindex $key 0}]]
  set ranked [lsort -integer -decreasing -index 1 \
    [lmap name $names {list $name [dict get $groups [list $name all]]}]]
  foreach entry [lrange $ranked 0 [expr {$top_groups - 1}]] {
    dict set listed [lindex $entry 0] 1
  }
}
set places {}
set macros {}
set lane_places {}
foreach inst [$block getInsts] {
  set module [module_of [$inst getName]]
  if {$module eq "" || ![dict exists $listed $module]} continue
  set box [$inst getBBox]
  if {[[$inst getMaster] getName] eq $lane} {
    dict set lane_places $module [format "lane at y %.2f to %.2f" [um [$box yMin]] [um [$box yMax]]]
    continue
  }
  if {[[$inst getMaster] getName] eq $sram} {
    set index 0
    foreach row $rows {
      incr index
      if {[$box yMin] >= [dict get $row y1] && [$box yMax] <= [dict get $row y2]} {
        dict lappend macros $module $index
      }
    }
    continue
  }
  set region [region_at [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  dict incr places [list $module $region]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set file [open $report_file w]
proc note {text} {
  puts $::file $text
  puts $text
}

note "Row crossings of $design in $database"
note ""
note "Rows of SRAMs from the north. A net crosses a row at the middle when it"
note "has pins on both sides of the row's middle line, and through when it has"
note "pins at or beyond both faces of the row. Tracks are the vertical tracks"
note "on [join $layers { and }] that cross the whole height of the row between"
note "the blocks, less those that the top's supply takes. Tracks over the SRAMs"
note "are those free of the SRAM's own metal and are not in the ratio, which is"
note "the signal and clock nets at the middle over the tracks."
note ""
note [format "%-4s %-24s %9s %9s %7s %7s %6s %7s %6s %6s" row between y1 y2 middle through clock tracks over ratio]
set index 0
foreach row $rows {
  incr index
  dict set rows_by_index $index $row
  set ratio [expr {double([dict get $row signals] + [dict get $row clocks]) / [dict get $row open]}]
  note [format "%-4d %-24s %9.2f %9.2f %7d %7d %6d %7d %6d %6.2f" $index \
    "[dict get $row north], [dict get $row south]" [um [dict get $row y1]] [um [dict get $row y2]] \
    [dict get $row signals] [dict get $row through] [dict get $row clocks] \
    [dict get $row open] [dict get $row over] $ratio]
}

note ""
note "Clock nets: [dict get $clock_sources type] by their type and [dict get $clock_sources pins] more by a clock pin"
note "of a library cell. [dict get $clock_sources tied] tied clock pins are counted as signal nets."
note "Clock nets through each row: [join [lmap row $rows {dict get $row clocks_through}] {, }]"

note ""
note "SRAMs of each row:"
dict for {index row} $rows_by_index {
  note [format "%-4d %s" $index [join [dict get $row srams] {, }]]
}

note ""
note "Tracks of each row by opening and layer, as tracks inside and tracks free:"
dict for {index row} $rows_by_index {
  foreach line [dict get $row track_lines] {
    lassign $line name x1 x2 counts
    set text ""
    foreach {layer inside free} $counts {
      append text [format "  %s %5d %5d" $layer $inside $free]
    }
    note [format "%-4d %-58s %8.2f %8.2f%s" $index $name [um $x1] [um $x2] $text]
  }
}

note ""
note "Modules of the signal nets at the middle of each row, by the driver's"
note "module, with those through the row and those driven from north and"
note "south of the middle line:"
note [format "%-4s %-40s %6s %7s %6s %6s" row module nets through north south]
proc count_of {groups name kind} {
  set key [list $name $kind]
  return [expr {[dict exists $groups $key] ? [dict get $groups $key] : 0}]
}
dict for {index row} $rows_by_index {
  set groups [dict get $row groups]
  set names [lsort -unique [lmap key [dict keys $groups] {lindex $key 0}]]
  set ranked [lsort -integer -decreasing -index 1 \
    [lmap name $names {list $name [dict get $groups [list $name all]]}]]
  set listed_nets 0
  foreach entry [lrange $ranked 0 [expr {$top_groups - 1}]] {
    lassign $entry name count
    incr listed_nets $count
    note [format "%-4d %-40s %6d %7d %6d %6d" $index $name $count [count_of $groups $name through] \
      [count_of $groups $name north] [count_of $groups $name south]]
  }
  note [format "%-4d %-40s %6d" $index "all others" [expr {[dict get $row signals] - $listed_nets}]]
}

note ""
note "Named cells of the listed modules by region, and the rows of their SRAMs:"
foreach module [lsort [dict keys $listed]] {
  set text ""
  foreach region [concat $channel_names [list "centre gap" "west strip" elsewhere]] {
    if {[dict exists $places [list $module $region]]} {
      append text "  $region [dict get $places [list $module $region]]"
    }
  }
  if {[dict exists $macros $module]} {
    append text "  SRAMs in rows [join [lsort -integer -unique [dict get $macros $module]] {, }]"
  }
  if {[dict exists $lane_places $module]} {
    append text "  [dict get $lane_places $module]"
  }
  note [format "%-40s%s" $module $text]
}

note ""
note "Each signal net at the middle of a row is listed in $nets_file."

set list [open $nets_file w]
puts $list [format "%-4s %-60s %-36s %7s %9s %9s %9s" row net module through driver_y low_y high_y]
foreach entry $crossing {
  puts $list [format "%-4d %-60s %-36s %7d %9.2f %9.2f %9.2f" {*}$entry]
}
close $list

note ""
note "ROW CROSSINGS DONE: [llength $rows] rows, $sram_count SRAMs, [llength $spans] nets with pins"
close $file
