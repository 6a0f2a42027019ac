# ============================================================================
# functional_eco.tcl  Functional change of the routed top by edit list
# ============================================================================

set stage_input base
set stage_output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "final"}]
set clock_tree_built 1
source flow/onehunga_bf/setup.tcl
# Router settings of the ECO's own, which its hook may define
if {[info exists ::env(PNR_ECO_HOOK)] && $::env(PNR_ECO_HOOK) ne ""} {
  source $::env(PNR_ECO_HOOK)
}
source flow/onehunga_bf/sizing.tcl
source flow/onehunga_bf/eco_common.tcl


# ----------------------------------------------------------------------------
# Parasitics of the base, one file per corner
# ----------------------------------------------------------------------------

read_base_parasitics

report_slacks base

# ----------------------------------------------------------------------------
# Names and kinds of cells
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set db [ord::get_db]

# Registers and clock gates by key, macros by name
set registers {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict set macros [plain_name [$inst getName]] $inst
  } elseif {[is_sequential $master]} {
    dict set registers [register_key [$inst getName]] $inst
  }
}

proc find_element {key} {
  if {[dict exists $::registers $key]} {
    return [dict get $::registers $key]
  }
  if {[dict exists $::macros $key]} {
    return [dict get $::macros $key]
  }
  error "eco: no register or macro $key in the database"
}

# ----------------------------------------------------------------------------
# Fill out, start state
# ----------------------------------------------------------------------------

# Fill and decap cells are taken out, so that the new cells find room, and
# go back under their own names wherever their sites stay free. The base
# leaves too little free area near the control registers for the new
# cones without the decap sites.
set base_fill {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] in $spacer_cells} {
    lappend base_fill [list [$inst getName] [$master getName] [$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
    odb::dbInst_destroy $inst
  }
}
puts "eco: [llength $base_fill] fill and decap cells taken out"

set before [net_pins]
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getPlacementStatus]]
}

# Cells that the sweep leaves alone: the clock and reset trees, port
# buffers, lane pin buffers, macros, registers and cells without outputs.
# Cells that drove nothing before the ECO stay too.
proc is_protected {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [is_sequential $master] || [$inst isDoNotTouch]} {
    return 1
  }
  set outputs [output_iterms $inst]
  if {![llength $outputs]} {
    return 1
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[$net getSigType] eq "CLOCK" || [llength [$net getBTerms]]} {
      return 1
    }
    if {![is_buffer $master]} continue
    foreach other [$net getITerms] {
      if {[[[$other getInst] getMaster] isBlock]} {
        return 1
      }
    }
  }
  return 0
}

proc is_dead {inst} {
  foreach iterm [output_iterms $inst] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]] || [llength [net_loads $net]]} {
      return 0
    }
  }
  return 1
}

set dead_before {}
foreach inst [$block getInsts] {
  if {![is_protected $inst] && [is_dead $inst]} {
    dict set dead_before [$inst getName] 1
  }
}
puts "eco: [dict size $dead_before] cells drove nothing before the ECO and stay"

routing_layers
global_route -start_incremental

# The reset trees' nets are dont_touch, which the database holds against
# new and removed sinks too. They are released for the edits and held
# again ahead of the repair.
set held_nets {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend held_nets [$net getName]
  }
}
puts "eco: [llength $held_nets] dont_touch nets released for the edits"

# ----------------------------------------------------------------------------
# Edit list
# ----------------------------------------------------------------------------

set anchors {}
set new_cells {}
set pending {}
set removed_keys {}
set reconnected 0
set ties 0

proc new_inst {master_name name} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no cell $master_name"
  }
  set inst [odb::dbInst_create $::block $master [db_name $name]]
  if {$inst eq "NULL"} {
    error "eco: cannot create $name"
  }
  dict set ::new_cells [$inst getName] $inst
  return $inst
}

proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set base [db_name $name]
    set name $base
    set suffix 0
    while {[$::block findNet $name] ne "NULL"} {
      set name ${base}_[incr suffix]
    }
    set net [odb::dbNet_create $::block $name]
    $iterm connect $net
  }
  return $net
}

# An input port is taken behind its port buffer: the chain of buffers
# that each drive one load is followed from the port.
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "eco: no port $name"
  }
  set net [$bterm getNet]
  set steps 0
  while 1 {
    set loads [net_loads $net]
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    if {![is_buffer [$inst getMaster]]} break
    set net [[lindex [output_iterms $inst] 0] getNet]
    incr steps
  }
  if {!$steps} {
    error "eco: port $name has no buffer"
  }
  return $net
}

# A net of the edit list, or {} for one that is chosen once the cell that
# reads it has a place
proc resolve {ref} {
  lassign $ref kind first second
  switch $kind {
    net {
      set net [$::block findNet $first]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $first]
      }
      return $net
    }
    reg {
      set inst [find_element $first]
      set iterm [$inst findITerm $second]
      return [output_net $iterm $first]
    }
    pin {
      set inst [find_element $first]
      return [output_net [$inst findITerm $second] "$first/$second"]
    }
    port {
      return [port_net $first]
    }
    dbnet {
      foreach name [list [db_name $first] $first] {
        set net [$::block findNet $name]
        if {$net ne "NULL"} {
          return $net
        }
      }
      error "eco: net $first of the routed netlist is not in the database"
    }
    const {
      set tie [new_inst [expr {$first ? "sg13g2_tiehi" : "sg13g2_tielo"}] "${::eco_prefix}tie_[incr ::ties]"]
      set iterm [lindex [output_iterms $tie] 0]
      return [output_net $iterm "${::eco_prefix}tie_net_$::ties"]
    }
    near {
      return {}
    }
  }
  error "eco: no net kind $kind"
}

# A base net that drives a macro pin reaches the new cells through a tap
# buffer of its own, so that the macro's pin keeps its short net and its
# slew: in ECO run e13 repair hung a buffer 340 um away on the net of
# three byte-mask pins of a kernel SRAM, whose slew rose to 1.05 ns
# against the SRAM's 0.6 ns.
set taps {}
set tap_count 0
proc macro_loads {net} {
  foreach iterm [net_loads $net] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}

proc tap_net {net} {
  set name [$net getName]
  if {[dict exists $::taps $name]} {
    return [dict get $::taps $name]
  }
  set buffer [new_inst $::eco_tap_cell "$::eco_prefix[format tap_%d [incr ::tap_count]]"]
  [$buffer findITerm A] connect $net
  set out [output_net [$buffer findITerm X] "$::eco_prefix[format tap_net_%d $::tap_count]"]
  dict set ::taps $name $out
  return $out
}

proc attach {inst pin ref} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  set net [resolve $ref]
  if {$net eq {}} {
    lappend ::pending [list $inst $pin [lindex $ref 1]]
    $iterm disconnect
    return
  }
  if {[dict exists $::new_cells [$inst getName]] && [dict exists $::before [$net getName]] &&
      [macro_loads $net]} {
    set net [tap_net $net]
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# Scan twins of the plain flops
proc scan_master {name} {
  if {[dict exists $::scan_map $name]} {
    return [dict get $::scan_map $name]
  }
  return $name
}

set channel [open $::env(ECO_EDITS)]
set lines [split [read $channel] \n]
close $channel

foreach line $lines {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set words [lrange $line 0 end]
  switch [lindex $words 0] {
    anchor {
      dict set anchors [lindex $words 1] [lrange $words 2 end]
    }
    register {
      set inst [new_inst [scan_master [lindex $words 2]] [lindex $words 1]]
      dict set registers [register_key [lindex $words 1]] $inst
    }
  }
}
foreach line $lines {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set words [lrange $line 0 end]
  switch [lindex $words 0] {
    cell {
      set inst [new_inst [lindex $words 2] [lindex $words 1]]
      foreach pair [lrange $words 3 end] {
        attach $inst {*}$pair
      }
    }
    connect {
      lassign $words - key pin ref
      set inst [find_element $key]
      attach $inst $pin $ref
      if {![dict exists $new_cells [$inst getName]]} {
        incr reconnected
      }
    }
    macro {
      lassign $words - name pin ref
      set iterm [[find_element $name] findITerm $pin]
      set net [$iterm getNet]
      set driver [net_driver $net]
      if {$driver ne "" && [is_buffer [[$driver getInst] getMaster]] && [llength [net_loads $net]] == 1} {
        attach [$driver getInst] A $ref
      } else {
        attach [find_element $name] $pin $ref
      }
      incr reconnected
    }
    output {
      lassign $words - port ref
      set net [[$block findBTerm $port] getNet]
      set driver [net_driver $net]
      if {$driver eq "" || ![is_buffer [[$driver getInst] getMaster]]} {
        error "eco: output $port has no buffer"
      }
      attach [$driver getInst] A $ref
      incr reconnected
    }
    remove {
      lappend removed_keys [lindex $words 1]
    }
  }
}
puts "eco: [dict size $new_cells] cells added, $reconnected pins reconnected, $tap_count macro nets tapped"

# ----------------------------------------------------------------------------
# Removed registers
# ----------------------------------------------------------------------------

# The chain that passed through a removed register is joined: its scan
# data net now feeds what its output fed on the chain, hold buffers and
# scan output buffer included. A buffer on the way that also feeds logic
# stops the stage, since moving it would change that logic.
proc chain_links {net} {
  set links {}
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend links $iterm
    } elseif {[is_buffer [$inst getMaster]] && [chain_only [[lindex [output_iterms $inst] 0] getNet]]} {
      lappend links $iterm
    }
  }
  return $links
}

proc chain_only {net} {
  if {[llength [$net getBTerms]]} {
    return [string match scan_out* [[lindex [$net getBTerms] 0] getName]]
  }
  set loads [net_loads $net]
  if {![llength $loads]} {
    return 0
  }
  foreach iterm $loads {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCD"} continue
    if {[is_buffer [$inst getMaster]] && [chain_only [[lindex [output_iterms $inst] 0] getNet]]} continue
    return 0
  }
  return 1
}

set removed_registers 0
foreach key $removed_keys {
  set inst [find_element $key]
  set scan_in [[$inst findITerm SCD] getNet]
  set q [[$inst findITerm Q] getNet]
  if {$q ne "NULL"} {
    foreach link [chain_links $q] {
      $link disconnect
      $link connect $scan_in
    }
  }
  dict unset registers $key
  odb::dbInst_destroy $inst
  incr removed_registers
}
puts "eco: $removed_registers registers removed"

# ----------------------------------------------------------------------------
# Sweep
# ----------------------------------------------------------------------------

# Cells whose outputs drive nothing go, and then the cells that drove only
# them.
proc drop_net_if_empty {net} {
  if {$net ne "NULL" && ![$net isSpecial] && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
  }
}

set swept 0
set queue {}
foreach inst [$block getInsts] {
  if {[dict exists $dead_before [$inst getName]]} continue
  if {![is_protected $inst] && [is_dead $inst]} {
    lappend queue [$inst getName]
  }
}
while {[llength $queue]} {
  set name [lindex $queue end]
  set queue [lrange $queue 0 end-1]
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [dict exists $dead_before $name] || [is_protected $inst] || ![is_dead $inst]} continue
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend inputs $net
    }
  }
  if {[dict exists $new_cells $name]} {
    dict unset new_cells $name
  }
  odb::dbInst_destroy $inst
  incr swept
  foreach net $inputs {
    set driver [net_driver $net]
    if {$driver ne ""} {
      lappend queue [[$driver getInst] getName]
    }
    drop_net_if_empty $net
  }
}
puts "eco: $swept dead cells swept"

# ----------------------------------------------------------------------------
# Places of the new cells
# ----------------------------------------------------------------------------

# A new cell stands at the centroid of the pins it connects to: the driver
# of each input, the loads of each output. Rounds settle the cells that
# connect to each other.
set places {}

proc inst_place {inst} {
  if {[dict exists $::places [$inst getName]]} {
    return [dict get $::places [$inst getName]]
  }
  if {[dict exists $::new_cells [$inst getName]] && [$inst getPlacementStatus] eq "NONE"} {
    return {}
  }
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc pin_place {iterm} {
  set inst [$iterm getInst]
  if {[dict exists $::new_cells [$inst getName]]} {
    return [inst_place $inst]
  }
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    return [inst_place $inst]
  }
  list $x $y
}

proc centroid {points} {
  if {![llength $points]} {
    return {}
  }
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  list [expr {round($x / [llength $points])}] [expr {round($y / [llength $points])}]
}

proc connected_places {inst} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set group {}
    if {[$iterm isOutputSignal]} {
      foreach load [net_loads $net] {
        lappend group [pin_place $load]
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend group [list [$box xMin] [$box yMin]]
      }
    } else {
      set driver [net_driver $net]
      if {$driver ne ""} {
        lappend group [pin_place $driver]
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend group [list [$box xMin] [$box yMin]]
      }
    }
    set point [centroid [lsearch -all -inline -not $group {}]]
    if {$point ne {}} {
      lappend points $point
    }
  }
  return [centroid $points]
}

proc settle_places {rounds} {
  for {set round 0} {$round < $rounds} {incr round} {
    dict for {name inst} $::new_cells {
      set point [connected_places $inst]
      if {$point ne {}} {
        dict set ::places $name $point
      }
    }
  }
}

settle_places $eco_place_rounds

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

settle_places $eco_place_rounds
dict for {name inst} $new_cells {
  set place [inst_place $inst]
  if {$place eq {}} {
    error "eco: $name has no connected pin with a place"
  }
  set master [$inst getMaster]
  $inst setOrient R0
  $inst setLocation [expr {[lindex $place 0] - [$master getWidth] / 2}] \
    [expr {[lindex $place 1] - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# Start cells stay locked from here to the fill, so that neither
# legalization nor the repair's cell moves shift them; cells that were
# FIRM or FIXED keep their status.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked [$inst getName]
  }
}

# The new cells keep to the die east of the west keepout, the selects in
# front of the changed registers on the west edge too: placed beside their
# registers (ECO run e14), those 40 cells left 1,779 router violations at
# x 0 to 400 um, where the first route of e13, with every new cell east,
# left none. Each new cell also keeps to one channel between the SRAM
# rows, that of the registers it feeds: spread over four channels in ECO
# run e20, the counters' nets ran round the SRAM rows, up to 0.25 pF for
# 260 um between two cells (eco_9 to eco_8), and missed setup by 1.48 ns
# on the stage's extraction. A new register takes the channel that holds
# most registers of its own module.
proc macro_channels {} {
  set spans {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend spans [list [$box yMin] [$box yMax]]
    }
  }
  set merged {}
  foreach span [lsort -integer -index 0 $spans] {
    if {[llength $merged] && [lindex $merged end 1] >= [lindex $span 0]} {
      lset merged end 1 [expr {max([lindex $merged end 1], [lindex $span 1])}]
    } else {
      lappend merged $span
    }
  }
  set channels {}
  set least [ord::microns_to_dbu $::eco_channel_height]
  for {set i 0} {$i < [llength $merged] - 1} {incr i} {
    set bottom [lindex $merged $i 1]
    set top [lindex $merged [expr {$i + 1}] 0]
    if {$top - $bottom >= $least} {
      lappend channels [list $bottom $top]
    }
  }
  return $channels
}

proc channel_index {y} {
  set best ""
  set index 0
  foreach channel $::channels {
    lassign $channel bottom top
    set gap [expr {$y < $bottom ? $bottom - $y : ($y > $top ? $y - $top : 0)}]
    if {$best eq "" || $gap < $best} {
      set best $gap
      set found $index
    }
    incr index
  }
  return $found
}

proc module_channel {key} {
  set module [join [lrange [split $key .] 0 end-1] .]
  if {[dict exists $::module_channels $module]} {
    return [dict get $::module_channels $module]
  }
  set votes {}
  dict for {other inst} $::registers {
    if {[dict exists $::new_cells [$inst getName]] || [string first $module. $other] != 0} continue
    dict incr votes [channel_index [lindex [inst_place $inst] 1]]
  }
  set found ""
  dict for {index count} $votes {
    if {$found eq "" || $count > [dict get $votes $found]} {
      set found $index
    }
  }
  dict set ::module_channels $module $found
  return $found
}

# The channel of a new cell: a register's by its module, a gate's by the
# registers, macros and ports that its outputs reach through new gates
proc cell_channel {inst} {
  set name [$inst getName]
  if {[dict exists $::cell_channels $name]} {
    return [dict get $::cell_channels $name]
  }
  dict set ::cell_channels $name ""
  set found ""
  if {[is_sequential [$inst getMaster]]} {
    set found [module_channel [register_key $name]]
  } else {
    set votes {}
    foreach iterm [output_iterms $inst] {
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      foreach load [net_loads $net] {
        set other [$load getInst]
        if {[dict exists $::new_cells [$other getName]]} {
          set index [cell_channel $other]
        } else {
          set index [channel_index [lindex [inst_place $other] 1]]
        }
        if {$index ne ""} {
          dict incr votes $index
        }
      }
      foreach bterm [$net getBTerms] {
        dict incr votes [channel_index [[$bterm getBBox] yMin]]
      }
    }
    dict for {index count} $votes {
      if {$found eq "" || $count > [dict get $votes $found]} {
        set found $index
      }
    }
    if {$found eq "" && [dict exists $::places $name]} {
      set found [channel_index [lindex [dict get $::places $name] 1]]
    }
  }
  dict set ::cell_channels $name $found
  return $found
}

# The region of a channel, made when first asked for
proc channel_region {index} {
  if {[dict exists $::channel_regions $index]} {
    return [dict get $::channel_regions $index]
  }
  lassign [lindex $::channels $index] bottom top
  set die [$::block getDieArea]
  set region [odb::dbRegion_create $::block eco_channel_$index]
  odb::dbBox_create $region [ord::microns_to_dbu $::eco_west_keepout] $bottom [$die xMax] $top
  $region setRegionType INCLUSIVE
  dict set ::channel_regions $index $region
  return $region
}

set channels [macro_channels]
set module_channels {}
set cell_channels {}
set channel_regions {}
set channel_counts {}
dict for {name inst} $new_cells {
  if {[$inst getRegion] ne "NULL"} continue
  set index [cell_channel $inst]
  if {$index eq ""} {
    error "eco: no channel for $name"
  }
  [channel_region $index] addInst $inst
  dict incr channel_counts $index
}
dict for {index count} $channel_counts {
  lassign [lindex $channels $index] bottom top
  puts [format "eco: %d new cells in the channel at y %.1f to %.1f um" $count \
    [ord::dbu_to_microns $bottom] [ord::dbu_to_microns $top]]
}

# The centroids start the placer's solve of the new cells alone, since
# repeated centroids leave the cells of a long cone strung out between its
# ends (ECO run e6: the counters' carry chain through nets of 0.15 to 0.2 pF,
# -22.4 ns before repair). The start cells, locked, hold still.
global_placement -skip_initial_place -density $eco_place_density
place_new_cells

proc report_spread {label} {
  set xs {}
  set ys {}
  dict for {name inst} $::new_cells {
    if {[$::block findInst $name] eq "NULL"} continue
    lassign [$inst getLocation] x y
    lappend xs [ord::dbu_to_microns $x]
    lappend ys [ord::dbu_to_microns $y]
  }
  puts [format "eco: %s new cells within x %.0f to %.0f um, y %.0f to %.0f um" $label \
    [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
}

report_spread placed

# Distance of each new cell from its target, as a check on legalization
set shifts {}
dict for {name inst} $new_cells {
  if {![dict exists $places $name]} continue
  lassign [$inst getLocation] x y
  set master [$inst getMaster]
  set target [dict get $places $name]
  lappend shifts [list [ord::dbu_to_microns [distance $target \
    [list [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]]]] $name]
}
set shifts [lsort -real -index 0 $shifts]
set count [llength $shifts]
puts [format "eco: legalization shift median %.1f um, 90%% %.1f um, largest %.1f um (%s)" \
  [lindex $shifts [expr {$count / 2}] 0] [lindex $shifts [expr {$count * 9 / 10}] 0] \
  [lindex $shifts end 0] [lindex $shifts end 1]]
# ----------------------------------------------------------------------------
# Clock, reset and scan pins of the new registers
# ----------------------------------------------------------------------------

# The nets of these pins are chosen here, from the cells' legal places:
# chosen from the centroids ahead of the placer's solve, they left the new
# registers on clock leaves up to 400 um away (ECO run e11: clock slew
# 796 ps) and on reset leaves past the fanout limit (15 loads). From here
# on a new cell's place is where it stands.
set places {}

# Distance from a place to the nearest load of a net
proc net_reach {place net} {
  set best ""
  foreach iterm [net_loads $net] {
    set gap [distance $place [pin_place $iterm]]
    if {$best eq "" || $gap < $best} {
      set best $gap
    }
  }
  if {$best eq ""} {
    set driver [net_driver $net]
    if {$driver ne ""} {
      set best [distance $place [pin_place $driver]]
    }
  }
  return $best
}

# The nets that the same pins of the patched netlist's neighbours use
proc candidate_nets {label} {
  set nets {}
  foreach pair [dict get $::anchors $label] {
    lassign $pair key pin
    if {![dict exists $::registers $key] && ![dict exists $::macros $key]} continue
    set iterm [[find_element $key] findITerm $pin]
    if {$iterm eq "NULL"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [dict exists $::new_cells [[$iterm getInst] getName]]} continue
    dict set nets [$net getName] $net
  }
  return [dict values $nets]
}

# The nearest of the nets with room under the fanout limit, and its reach
proc nearest_with_room {place nets} {
  set best ""
  set best_gap ""
  foreach net $nets {
    if {[llength [net_loads $net]] >= $::eco_fanout} continue
    set gap [net_reach $place $net]
    if {$gap eq ""} continue
    if {$best eq "" || $gap < $best_gap} {
      set best $net
      set best_gap $gap
    }
  }
  list $best $best_gap
}

# Clock pins: the nearest leaf with room. A register further than
# eco_clock_reach from every such leaf moves beside the leaf's nearest
# load, east of the keepout, since the tree takes no new cells.
set reach_dbu [expr {round($eco_clock_reach * [$block getDbUnitsPerMicron])}]
set keepout_dbu [ord::microns_to_dbu $eco_west_keepout]
set moved_to_leaf 0
foreach item $pending {
  lassign $item inst pin label
  if {$pin ne "CLK"} continue
  set place [inst_place $inst]
  lassign [nearest_with_room $place [candidate_nets $label]] net reach
  if {$net eq ""} {
    error "eco: no clock net with room for [$inst getName]"
  }
  [$inst findITerm CLK] connect $net
  if {$reach <= $reach_dbu} continue
  set target ""
  foreach iterm [net_loads $net] {
    if {[$iterm getInst] eq $inst} continue
    set point [pin_place $iterm]
    if {$target eq "" || [distance $place $point] < [distance $place $target]} {
      set target $point
    }
  }
  set master [$inst getMaster]
  set x [expr {max([lindex $target 0], $keepout_dbu + [$master getWidth])}]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {[lindex $target 1] - [$master getHeight] / 2}]
  puts [format "eco: %s moves %.0f um to its clock leaf %s" [$inst getName] \
    [ord::dbu_to_microns [distance $place [inst_place $inst]]] [$net getName]]
  incr moved_to_leaf
}
if {$moved_to_leaf} {
  place_new_cells
}

# Reset and other pins: the nearest net with room. Where every reset leaf
# of the pin's tree is full, the new registers get leaves of their own,
# eco_fanout loads at most, each a copy of the nearest leaf's buffer. A
# leaf hangs from the nearest leaf's own input, or, where that is full, from
# a chain of copies that starts higher up, so that the new registers sit as
# deep in the tree as their neighbours.
proc leaf_for_group {label members} {
  set points [lmap member $members {inst_place [lindex $member 0]}]
  set place [centroid $points]
  set nearest ""
  foreach net [candidate_nets $label] {
    set gap [net_reach $place $net]
    if {$nearest eq "" || $gap < $nearest_gap} {
      set nearest $net
      set nearest_gap $gap
    }
  }
  set driver [net_driver $nearest]
  if {$driver eq "" || ![is_buffer [[$driver getInst] getMaster]]} {
    error "eco: reset net [$nearest getName] has no buffer to copy"
  }
  set master_name [[[$driver getInst] getMaster] getName]
  set parent [[[$driver getInst] findITerm A] getNet]
  set depth 1
  while {[llength [net_loads $parent]] >= $::eco_fanout} {
    set up [net_driver $parent]
    if {$up eq "" || ![is_buffer [[$up getInst] getMaster]]} {
      error "eco: no net with room above reset net [$nearest getName]"
    }
    set parent [[[$up getInst] findITerm A] getNet]
    incr depth
  }
  set net $parent
  for {set level $depth} {$level >= 1} {incr level -1} {
    set name "$::eco_prefix[format reset_leaf_%d_%d [incr ::reset_leaves] $level]"
    set buffer [new_inst $master_name $name]
    [$buffer findITerm A] connect $net
    set net [output_net [$buffer findITerm X] ${name}_net]
    lappend ::held_nets [$net getName]
    set master [$buffer getMaster]
    $buffer setOrient R0
    $buffer setLocation [expr {[lindex $place 0] - [$master getWidth] / 2}] \
      [expr {[lindex $place 1] - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    [channel_region [channel_index [lindex $place 1]]] addInst $buffer
  }
  foreach member $members {
    lassign $member inst pin
    [$inst findITerm $pin] connect $net
  }
  puts [format "eco: reset leaf %s (%s, %d levels) for %d registers, from %s" [$net getName] \
    $master_name $depth [llength $members] [$parent getName]]
}

set reset_leaves 0
set unserved {}
foreach item $pending {
  lassign $item inst pin label
  if {$pin eq "CLK"} continue
  set place [inst_place $inst]
  set nets [candidate_nets $label]
  lassign [nearest_with_room $place $nets] net reach
  if {$net ne "" && $reach <= $reach_dbu} {
    [$inst findITerm $pin] connect $net
    continue
  }
  if {$pin eq "RESET_B"} {
    dict lappend unserved $label [list $inst $pin]
    continue
  }
  if {$net eq ""} {
    set net [lindex [lsort -real -index 0 [lmap candidate $nets {list [net_reach $place $candidate] $candidate}]] 0 1]
  }
  [$inst findITerm $pin] connect $net
}
dict for {label members} $unserved {
  set sorted [lsort -integer -index 0 [lmap member $members {
    concat [lindex [inst_place [lindex $member 0]] 0] $member}]]
  set count [expr {([llength $sorted] + $eco_fanout - 1) / $eco_fanout}]
  set size [expr {([llength $sorted] + $count - 1) / $count}]
  for {set first 0} {$first < [llength $sorted]} {incr first $size} {
    leaf_for_group $label [lmap member [lrange $sorted $first [expr {$first + $size - 1}]] {lrange $member 1 2}]
  }
}
if {$reset_leaves} {
  place_new_cells
}

# Scan enable from the nearest scan flop, and each new register into the
# chain of the nearest old one, ahead of it, in the stitch's order. An old
# flop whose scan input net also drives a macro pin is passed over, since
# the new register's scan input would hang a long wire on that pin's net
# (ECO run e13: repair's buffers on such nets left three byte-mask pins
# and a data pin of a kernel SRAM over its 0.6 ns slew limit).
set scan_flops {}
dict for {key inst} $registers {
  if {[dict exists $new_cells [$inst getName]]} continue
  if {![string match $scan_flop_pattern [[$inst getMaster] getName]]} continue
  set scan_in [[$inst findITerm SCD] getNet]
  if {$scan_in eq "NULL" || [macro_loads $scan_in]} continue
  lappend scan_flops [list $inst SCE]
}

# The nearest scan enable net, with room where one has it
proc nearest_net {place candidates} {
  set scored {}
  foreach candidate $candidates {
    lassign $candidate inst candidate_pin
    set net [[$inst findITerm $candidate_pin] getNet]
    if {$net eq "NULL"} continue
    lappend scored [list [distance $place [inst_place $inst]] $net]
  }
  set scored [lsort -real -index 0 $scored]
  foreach item $scored {
    set net [lindex $item 1]
    if {[llength [net_loads $net]] < $::eco_fanout} {
      return $net
    }
  }
  return [lindex $scored 0 1]
}

proc serpentine {place} {
  set band [expr {round($::scan_band * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set row [expr {[lindex $place 1] / $band}]
  list $row [expr {$row % 2 ? [lindex $place 0] : -[lindex $place 0]}]
}

set groups {}
dict for {name inst} $new_cells {
  if {[$inst findITerm SCE] eq "NULL"} continue
  set place [inst_place $inst]
  [$inst findITerm SCE] connect [nearest_net $place $scan_flops]
  set best ""
  foreach candidate $scan_flops {
    set old [lindex $candidate 0]
    set gap [distance $place [inst_place $old]]
    if {$best eq "" || $gap < $best_gap} {
      set best $old
      set best_gap $gap
    }
  }
  dict lappend groups [$best getName] [concat [serpentine $place] [list $inst]]
}
set stitched 0
dict for {name members} $groups {
  set next [$block findInst $name]
  set scan_in [[$next findITerm SCD] getNet]
  set members [lsort -integer -index 0 [lsort -integer -index 1 $members]]
  set net $scan_in
  foreach member $members {
    set inst [lindex $member 2]
    [$inst findITerm SCD] connect $net
    set net [output_net [$inst findITerm Q] "[register_key [$inst getName]]__scan_q"]
    incr stitched
  }
  [$next findITerm SCD] disconnect
  [$next findITerm SCD] connect $net
}
puts "eco: $stitched new registers stitched ahead of [dict size $groups] old ones"
puts "eco: $moved_to_leaf registers moved to their clock leaves, $reset_leaves reset leaf buffers added"
report_spread hooked

# ----------------------------------------------------------------------------
# Taps beside far drivers
# ----------------------------------------------------------------------------

# A base net whose driver, a start cell, now reaches new cells further than
# eco_tap_reach drives those through a buffer placed beside the driver, so
# that the driver, which is locked and keeps its size, sees a short net and
# the buffer the long one. In ECO run e19 the base's read-data gates such as
# _30892_ (sg13g2_o21ai_1) drove 0.08 pF to the selects 250 um east, with
# 1.29 ns of delay, and the start register u_control_regs.aw_addr_q[9]
# 0.43 pF to the counters; repair left -0.838 ns on the stage's extraction.
# Clock nets, the reset trees' held nets and scan pins are left alone.
proc far_tap_nets {} {
  set nets {}
  dict for {name inst} $::new_cells {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[[$iterm getMTerm] getName] in {SCD SCE CLK RESET_B}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
      if {[lsearch -exact $::held_nets [$net getName]] >= 0} continue
      set driver [net_driver $net]
      if {$driver eq "" || [dict exists $::new_cells [[$driver getInst] getName]]} continue
      if {![dict exists $::start_cells [[$driver getInst] getName]]} continue
      dict lappend nets [$net getName] $iterm
    }
  }
  return $nets
}

set far_taps 0
dict for {name loads} [far_tap_nets] {
  set net [$block findNet $name]
  set driver [net_driver $net]
  set origin [pin_place $driver]
  set far {}
  foreach iterm $loads {
    if {[distance $origin [pin_place $iterm]] > [ord::microns_to_dbu $eco_tap_reach]} {
      lappend far $iterm
    }
  }
  if {![llength $far]} continue
  set buffer [new_inst $eco_far_tap_cell "$eco_prefix[format far_tap_%d [incr far_taps]]"]
  [$buffer findITerm A] connect $net
  set out [output_net [$buffer findITerm X] "$eco_prefix[format far_tap_net_%d $far_taps]"]
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $out
  }
  set master [$buffer getMaster]
  $buffer setOrient R0
  $buffer setLocation [expr {[lindex $origin 0] - [$master getWidth] / 2}] \
    [expr {[lindex $origin 1] - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
}
if {$far_taps} {
  place_new_cells
}
puts "eco: $far_taps base nets drive their far new loads through a tap beside the driver"

write_db $build/${stage_output}_placed.odb

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The new nets take estimates from their places, the others the base's
# extraction again.
foreach name $held_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    $net setDoNotTouch 1
  }
}

# A base net whose pins changed keeps no base parasitics: the base's
# extraction describes its old wires, and in ECO run e11 such a net
# (_03850_, whose driver _19377_ gained loads 400 um away) read 4 fF there
# and 206 fF on its estimate, so that the repair left a path that sign-off
# found 3.1 ns short. The base's files are copied without those nets.
set changed_nets {}
dict for {name pins} [net_pins] {
  if {[dict exists $before $name] && [dict get $before $name] ne $pins} {
    lappend changed_nets $name
  }
}
set eco_spef $build/eco_parasitics
file mkdir $eco_spef
set channel [open $eco_spef/changed_nets.txt w]
puts $channel [join $changed_nets \n]
close $channel
foreach corner $session_corners {
  puts [exec python3 scripts/spef_drop.py --drop $eco_spef/changed_nets.txt \
    --spef $::env(ECO_PARASITICS)/$corner.spef --out $eco_spef/$corner.spef]
}
puts "eco: [llength $changed_nets] base nets changed pins and take estimates"

# Estimates at twice the platform's wire resistance were tried in ECO run
# e16 and dropped: its first extraction read -2.855 ns, against -2.310 ns
# in e15 at the platform's resistance.
estimate_parasitics -placement
read_base_parasitics $eco_spef
report_parasitic_annotation
report_slacks placed
report_stage ${stage_output}_before

unset_dont_use [get_lib_cells [lmap cell $eco_scan_sizes {string cat */ $cell}]]
# The router's own repair settings for the ECO, which its hook may define
if {[llength [info procs pnr_eco_settings]]} {
  pnr_eco_settings
}
repair_eco_nets
place_new_cells
report_slacks repaired

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

global_route -end_incremental

# Nets whose pins were added, removed, resized or moved lose their wires,
# so that the detailed route draws them anew from the new guides.
set rerouted 0
dict for {name pins} [net_pins] {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "eco: $rerouted nets to route again"

route_until_clean
for {set round 1} {$round <= $eco_antenna_rounds} {incr round} {
  set count [check_antennas]
  puts "eco: antenna round $round, $count nets over the ratio"
  if {$count == 0} break
  repair_antennas $antenna_cell -ratio_margin $antenna_margin
  place_new_cells
  route_until_clean
}

# ----------------------------------------------------------------------------
# Routed state for the timing rounds
# ----------------------------------------------------------------------------

# The rounds (functional_eco_rounds.tcl) start from this database. They
# also take the start cells and the base's fill, and the nets whose pins
# the edits changed, from the state file beside it.
set changed_nets {}
dict for {name pins} [net_pins] {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    lappend changed_nets $name
  }
}
write_db $build/${stage_output}_routed.odb
set channel [open $build/${stage_output}_routed.state.tcl w]
puts $channel "# Generated by flow/onehunga_bf/functional_eco.tcl: start state of the ECO's timing rounds"
puts $channel [list set start_cells $start_cells]
puts $channel [list set base_fill $base_fill]
puts $channel [list set edited_nets $changed_nets]
puts $channel [list set last_route_violations $last_route_violations]
close $channel
puts "eco: routed state written, [llength $changed_nets] nets changed since the base"
