# ============================================================================
# supply_vias.tcl  Grid vias onto the supply pins of each block
# ============================================================================

set def        $::env(SUPPLY_DEF)
set block_name $::env(SUPPLY_BLOCK)
set pin_layer  $::env(SUPPLY_LAYER)
set report     $::env(SUPPLY_REPORT)

file mkdir [file dirname $report]
set channel [open $report w]

proc note {text} {
  puts $::channel $text
  puts $text
}

proc give_up {text} {
  note "SUPPLY VIAS FAIL: $text"
  close $::channel
  exit 1
}

foreach file [concat $::env(SUPPLY_LEFS) $def] {
  if {![file isfile $file] || [file size $file] == 0} {
    give_up "missing or empty input $file"
  }
}

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

foreach lef $::env(SUPPLY_LEFS) {
  read_lef $lef
}
read_def $def
set block [ord::get_db_block]

# Metal of each supply net, binned by x in steps of bin_width database units
# to keep the search short: the centre of each via by its bottom layer, and
# the box of each wire by its layer.
set bin_width 20000
set metal {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  set name [$net getName]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        dict lappend metal [list $name via [[$via getBottomLayer] getName] [expr {$x / $bin_width}]] [list $x $y]
      } else {
        set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        for {set bin [expr {[$box xMin] / $bin_width}]} {$bin <= [$box xMax] / $bin_width} {incr bin} {
          dict lappend metal [list $name wire [[$box getTechLayer] getName] $bin] $shape
        }
      }
    }
  }
}

proc vias_in {net layer x0 y0 x1 y1} {
  set count 0
  for {set bin [expr {$x0 / $::bin_width}]} {$bin <= $x1 / $::bin_width} {incr bin} {
    set key [list $net via $layer $bin]
    if {![dict exists $::metal $key]} continue
    foreach point [dict get $::metal $key] {
      lassign $point x y
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        incr count
      }
    }
  }
  return $count
}

# Wires that overlap or abut the shape
proc wires_on {net layer x0 y0 x1 y1} {
  set found {}
  for {set bin [expr {$x0 / $::bin_width}]} {$bin <= $x1 / $::bin_width} {incr bin} {
    set key [list $net wire $layer $bin]
    if {![dict exists $::metal $key]} continue
    foreach shape [dict get $::metal $key] {
      lassign $shape a b c d
      if {$a <= $x1 && $c >= $x0 && $b <= $y1 && $d >= $y0} {
        dict set found $shape 1
      }
    }
  }
  return [dict size $found]
}

# ----------------------------------------------------------------------------
# Pin shapes of each block instance
# ----------------------------------------------------------------------------

set instances [lsort [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq $block_name ? [$inst getName] : [continue]}
}]]
if {![llength $instances]} {
  give_up "no instance of $block_name in $def"
}

note "supply pins of $block_name in $def"
note ""
note "Pin shapes on $pin_layer and the vias that land on each from above:"
note [format "%-10s %-4s %-6s %6s %6s %8s %8s" instance pin net shapes fed "min vias" "max vias"]
set unfed {}
set others {}
set total_shapes 0
set total_vias 0
foreach name $instances {
  set inst [$block findInst $name]
  set transform [$inst getTransform]
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    set pin [$mterm getName]
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
      give_up "$name/$pin is on no net"
    }
    set net [$net getName]
    set counts {}
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        set layer [[$geometry getTechLayer] getName]
        set rect [odb::Rect]
        $rect init [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]
        $transform apply $rect
        set box [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        if {$layer eq $pin_layer} {
          set vias [vias_in $net $layer {*}$box]
          lappend counts $vias
          if {$vias == 0} {
            lappend unfed "$name/$pin $layer [lmap value $box {ord::dbu_to_microns $value}]"
          }
        } else {
          set joined [expr {[wires_on $net $layer {*}$box] + [vias_in $net $layer {*}$box] > 0}]
          dict incr others "$name $pin $layer shapes"
          dict incr others "$name $pin $layer joined" $joined
        }
      }
    }
    if {![llength $counts]} {
      give_up "$name/$pin has no shape on $pin_layer"
    }
    set fed [llength [lsearch -all -not -exact $counts 0]]
    note [format "%-10s %-4s %-6s %6d %6d %8d %8d" $name $pin $net [llength $counts] $fed \
      [tcl::mathfunc::min {*}$counts] [tcl::mathfunc::max {*}$counts]]
    incr total_shapes [llength $counts]
    incr total_vias [tcl::mathop::+ {*}$counts]
  }
}

# Shapes on other layers are the block's own metal at its edge, which the
# top's grid does not reach. They are listed, not judged.
if {[dict size $others]} {
  note ""
  note "Pin shapes on other layers and those that a wire or via of the top joins:"
  note [format "%-10s %-4s %-8s %6s %6s" instance pin layer shapes joined]
  dict for {key count} $others {
    lassign $key name pin layer kind
    if {$kind ne "shapes"} continue
    note [format "%-10s %-4s %-8s %6d %6d" $name $pin $layer $count \
      [dict get $others "$name $pin $layer joined"]]
  }
}

note ""
foreach shape [lrange $unfed 0 19] {
  note "  no via: $shape"
}
if {[llength $unfed]} {
  give_up "[llength $unfed] of $total_shapes shapes on $pin_layer have no via"
}
note "SUPPLY VIAS PASS: $total_shapes shapes on $pin_layer, $total_vias vias"
close $channel
