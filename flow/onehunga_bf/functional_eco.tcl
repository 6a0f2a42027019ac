# ============================================================================
# functional_eco.tcl  Functional change of the routed top by edit list
# ============================================================================

set stage_input base
set stage_output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "final"}]
set clock_tree_built 1
source flow/onehunga_bf/setup.tcl

set eco_prefix       eco_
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
set eco_route_rounds  5
if {[info exists ::env(ECO_SETTINGS)] && $::env(ECO_SETTINGS) ne ""} {
  source $::env(ECO_SETTINGS)
}

# ----------------------------------------------------------------------------
# Parasitics of the base, one file per corner
# ----------------------------------------------------------------------------

proc read_base_parasitics {} {
  foreach corner $::session_corners {
    read_spef -corner $corner $::env(ECO_PARASITICS)/$corner.spef
  }
  read_sdc $::sdc_file
}

read_base_parasitics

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

report_slacks base

# ----------------------------------------------------------------------------
# Names and kinds of cells
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set db [ord::get_db]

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
set spacer_cells [concat $fill_cells [dict keys $decap_cells]]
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
puts "eco: [dict size $new_cells] cells added, $reconnected pins reconnected"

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
  if {[dict exists $::new_cells [$inst getName]]} {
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
# Clock, reset and scan pins of the new registers
# ----------------------------------------------------------------------------

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# The nearest net of the candidates with room under the fanout limit;
# clock nets must have room, other nets take the nearest one if none has.
proc nearest_net {place candidates pin} {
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
  if {$pin eq "CLK" || ![llength $scored]} {
    error "eco: no net with room for $pin near $place"
  }
  return [lindex $scored 0 1]
}

foreach item $pending {
  lassign $item inst pin label
  set place [inst_place $inst]
  if {$place eq {}} {
    error "eco: [$inst getName] has no place"
  }
  set candidates {}
  foreach pair [dict get $anchors $label] {
    lassign $pair key candidate_pin
    if {[dict exists $registers $key] || [dict exists $macros $key]} {
      lappend candidates [list [find_element $key] $candidate_pin]
    }
  }
  [$inst findITerm $pin] connect [nearest_net $place $candidates $pin]
}

# Scan enable from the nearest scan flop, and each new register into the
# chain of the nearest old one, ahead of it, in the stitch's order
set scan_flops {}
dict for {key inst} $registers {
  if {[dict exists $new_cells [$inst getName]]} continue
  if {![string match $scan_flop_pattern [[$inst getMaster] getName]]} continue
  if {[[$inst findITerm SCD] getNet] eq "NULL"} continue
  lappend scan_flops [list $inst SCE]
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
  [$inst findITerm SCE] connect [nearest_net $place $scan_flops SCE]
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

# The new cells keep to the die east of the west keepout.
set die [$block getDieArea]
set eco_region [odb::dbRegion_create $block eco_new_cells]
odb::dbBox_create $eco_region [ord::microns_to_dbu $eco_west_keepout] [$die yMin] [$die xMax] [$die yMax]
$eco_region setRegionType INCLUSIVE
dict for {name inst} $new_cells {
  if {[$inst getRegion] eq "NULL"} {
    $eco_region addInst $inst
  }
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

estimate_parasitics -placement
read_base_parasitics
report_slacks placed
report_stage ${stage_output}_before

unset_dont_use [get_lib_cells [lmap cell $eco_scan_sizes {string cat */ $cell}]]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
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

detailed_route -output_drc $build/reports/$stage_output.drc.rpt -verbose 1
for {set round 1} {$round <= $antenna_rounds} {incr round} {
  if {[check_antennas] == 0} break
  repair_antennas $antenna_cell -ratio_margin $antenna_margin
  place_new_cells
  detailed_route -output_drc $build/reports/$stage_output.drc.rpt -verbose 1
}
# The router's search ends with the violations that its iterations left;
# a further call starts again from the drawn wires and works on those
# alone (ECO run e9 ended its first call with violations at the west
# edge; e10 went from 40 to 21 to 8 in two further calls). At most
# eco_route_rounds further calls run.
for {set round 1} {$round <= $eco_route_rounds && [detailed_route_num_drvs] > 0} {incr round} {
  puts "eco: [detailed_route_num_drvs] router violations, detailed route again ($round)"
  detailed_route -output_drc $build/reports/$stage_output.drc.rpt -verbose 1
}
set antennas [check_antennas -report_file $build/reports/$stage_output.antenna.rpt]
set violations [detailed_route_num_drvs]
set count [open $build/reports/$stage_output.violations w]
puts $count "router_violations $violations"
close $count

# ----------------------------------------------------------------------------
# Fill and views
# ----------------------------------------------------------------------------

foreach name $locked {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}
# Base fill back where no new or resized cell stands, new fill in the rest.
# Cells that changed are looked up by row and by a 20 um column.
set bin_width [expr {20 * [$block getDbUnitsPerMicron]}]
set changed_boxes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name] && [[$inst getMaster] getName] eq [lindex [dict get $start_cells $name] 1]} continue
  set box [$inst getBBox]
  for {set bin [expr {[$box xMin] / $bin_width}]} {$bin <= [$box xMax] / $bin_width} {incr bin} {
    dict lappend changed_boxes [$box yMin],$bin [list [$box xMin] [$box xMax]]
  }
}

set fill_back 0
set fill_gone {}
foreach item $base_fill {
  lassign $item name master_name location orient status
  set master [$db findMaster $master_name]
  lassign $location x y
  set right [expr {$x + [$master getWidth]}]
  set taken 0
  for {set bin [expr {$x / $bin_width}]} {$bin <= $right / $bin_width && !$taken} {incr bin} {
    if {![dict exists $changed_boxes $y,$bin]} continue
    foreach span [dict get $changed_boxes $y,$bin] {
      if {[lindex $span 0] < $right && [lindex $span 1] > $x} {
        set taken 1
        break
      }
    }
  }
  if {$taken} {
    lappend fill_gone [list $name $master_name]
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
  incr fill_back
}
filler_placement -prefix ${eco_prefix}FILLER_ $fill_cells
set fill_new 0
foreach inst [$block getInsts] {
  if {[string match ${eco_prefix}FILLER_* [$inst getName]]} {
    incr fill_new
  }
}
set decap_gone 0
set decap_lost_pf 0.0
set channel [open $build/reports/$stage_output.spacers_removed.txt w]
foreach item $fill_gone {
  lassign $item name master_name
  puts $channel "$name $master_name"
  if {[dict exists $decap_cells $master_name]} {
    incr decap_gone
    set decap_lost_pf [expr {$decap_lost_pf + [dict get $decap_cells $master_name]}]
  }
}
close $channel
puts [format "eco: spacer cells back %d, removed %d (decap %d, %.1f pF), new fill %d" \
  $fill_back [llength $fill_gone] $decap_gone $decap_lost_pf $fill_new]
global_connect
check_placement -verbose

save_stage $stage_output
set views $build/$stage_output
file mkdir $views
write_def     $views/$design.def
write_verilog $views/$design.v
write_verilog -include_pwr_gnd $views/$design.pwr.v
write_sdc     $views/$design.sdc

# Counts of the logic, fill apart
set resized 0
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getName] in $spacer_cells} continue
  if {![dict exists $start_cells $name]} {
    incr added
    continue
  }
  set was [lindex [dict get $start_cells $name] 1]
  if {[[$inst getMaster] getName] ne $was} {
    puts "eco: resized $name $was to [[$inst getMaster] getName]"
    incr resized
  }
}
# Start cells that the ECO removed, one name a line, for the frozen check's
# list of exceptions
set removed 0
set channel [open $build/reports/$stage_output.removed_cells.txt w]
foreach name [lsort [dict keys $start_cells]] {
  if {[$block findInst $name] eq "NULL"} {
    puts $channel [plain_name $name]
    incr removed
  }
}
close $channel

report_stage $stage_output
report_slacks routed
puts "eco: cells added $added, removed $removed, resized $resized"
puts "eco: nets rerouted $rerouted, router violations $violations, antenna violations $antennas"
# Violations that the router leaves are reported, and the layout is still
# written, so that sign-off judges it (ECO runs e9 and e10 ended with a few
# dozen at the west edge, on clock leaves that the new registers joined).
if {$violations > 0} {
  puts "eco: WARNING detailed route left $violations violations ($build/reports/$stage_output.drc.rpt)"
}
