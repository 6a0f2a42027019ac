# ============================================================================
# flat_timing.tcl  Flat timing of the top with its four lanes
# ============================================================================

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    puts "FLAT FAIL: $name is not set"
    exit 2
  }
  return $default
}

set mode       [setting FLAT_MODE func]
set out        [setting FLAT_OUT build/checks/flat]
set top_final  [setting TOP_FINAL build/onehunga_bf/final]
set lane_final [setting LANE_FINAL build/lane/final]

set top_netlist  [setting FLAT_TOP_NETLIST $top_final/onehunga_bf.v]
set lane_netlist [setting FLAT_LANE_NETLIST $lane_final/lane.v]
set sdc          [setting FLAT_SDC constraints/onehunga_bf.$mode.sdc]

# Each level's parasitics at maximum RC for the slow corner and at minimum
# RC for the fast one
set top_spef       [setting FLAT_TOP_SPEF $top_final/parasitics/slow.spef]
set top_spef_fast  [setting FLAT_TOP_SPEF_FAST $top_final/parasitics/fast.spef]
set lane_spef      [setting FLAT_LANE_SPEF $lane_final/parasitics/slow.spef]
set lane_spef_fast [setting FLAT_LANE_SPEF_FAST $lane_final/parasitics/fast.spef]

set insertion_limit [setting FLAT_INSERTION_LIMIT]
set skew_limit      [setting FLAT_SKEW_LIMIT]

# Messages of the timer that tell nothing about the design
set quiet_warnings  [setting FLAT_QUIET_WARNINGS none]

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# Corner, cell library, SRAM library suffix
set corners {
  slow sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C
  fast sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C
}
set srams {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}

file mkdir $out
foreach old [glob -nocomplain $out/$mode.*] {
  file delete $old
}
set summary [open $out/$mode.summary w]
set failures {}

proc note {text} {
  puts $::summary $text
  puts $text
}

proc give_up {text} {
  note "FLAT FAIL ($::mode): $text"
  close $::summary
  exit 1
}

# Runs a reading command and refuses any warning or error that it prints,
# because a netlist or SPEF that does not match still links with warnings.
# Only the codes in FLAT_QUIET_WARNINGS pass, such as one that says that no
# LEF was read, which timing does not need.
proc read_clean {what command} {
  set text ""
  if {[catch {with_output_to_variable text $command} message]} {
    foreach line [lrange [regexp -all -inline -line {^.*ERROR.*$} $text] 0 4] {
      note "  $line"
    }
    give_up "$what: $message"
  }
  set faults {}
  foreach line [regexp -all -inline -line {^.*(?:WARNING|ERROR).*$} $text] {
    if {![regexp {WARNING (\S+)\]} $line -> code] || $code ni $::quiet_warnings} {
      lappend faults $line
    }
  }
  if {[llength $faults]} {
    foreach line [lrange $faults 0 9] {
      note "  $line"
    }
    give_up "$what: [llength $faults] warnings or errors"
  }
  return $text
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set libraries {}
foreach {corner cell_lib sram_suffix} $corners {
  dict lappend libraries $corner $platform/lib/$cell_lib.lib
  foreach sram $srams {
    dict lappend libraries $corner $sram_kit/lib/${sram}_$sram_suffix.lib
  }
}
set spefs [list $top_spef $top_spef_fast $lane_spef $lane_spef_fast]
if {$top_spef eq $top_spef_fast || $lane_spef eq $lane_spef_fast} {
  give_up "one SPEF of a level is given for both corners"
}
foreach file [concat $top_netlist $lane_netlist $spefs $sdc {*}[dict values $libraries]] {
  if {![file isfile $file] || [file size $file] == 0} {
    give_up "missing or empty input $file"
  }
}

note "flat timing, mode $mode"
note "top   netlist $top_netlist"
note "      SPEF    $top_spef (slow), $top_spef_fast (fast)"
note "lane  netlist $lane_netlist"
note "      SPEF    $lane_spef (slow), $lane_spef_fast (fast)"
note "constraints   $sdc"

# ----------------------------------------------------------------------------
# Libraries and design
# ----------------------------------------------------------------------------

define_corners {*}[dict keys $libraries]
dict for {corner files} $libraries {
  foreach file $files {
    read_clean "read_liberty $file" [list read_liberty -corner $corner $file]
  }
}

read_clean "read_verilog $top_netlist" [list read_verilog $top_netlist]
read_clean "read_verilog $lane_netlist" [list read_verilog $lane_netlist]
read_clean "link_design onehunga_bf" {
  if {![link_design -hier onehunga_bf]} {
    error "link failed"
  }
}

set lanes [lsort [lmap cell [get_cells -filter "ref_name == lane" *] {get_full_name $cell}]]
if {[llength $lanes] != 4} {
  give_up "expected four lane instances, found [llength $lanes] ($lanes)"
}
note "lanes         [join $lanes {, }]"

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------

foreach {level slow fast} [list top $top_spef $top_spef_fast lane $lane_spef $lane_spef_fast] {
  set paths [expr {$level eq "top" ? [list {}] : $lanes}]
  foreach path $paths {
    set where [expr {$path eq "" ? {} : [list -path $path]}]
    read_clean "read_spef $where $slow" [list read_spef {*}$where -corner slow $slow]
    read_clean "read_spef $where $fast" [list read_spef {*}$where -corner fast $fast]
  }
}

# The constraints are read after the parasitics, because the timer takes
# the clock latency of each port's reference pin when they are read and
# keeps it when parasitics come later.
set ::clock_tree_built 1
read_clean "read_sdc $sdc" [list read_sdc $sdc]

with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set channel [open $out/$mode.annotation.rpt w]
puts $channel $annotation
close $channel
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  give_up "report_parasitic_annotation gave no count"
}

# A driver whose net has no load is never extracted and times nothing, so
# it is counted apart.
set dangling 0
foreach line [lrange [split $annotation \n] 1 end] {
  set name [string trim $line]
  if {[string match "Found*partially*" $name]} break
  if {$name eq ""} continue
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    set pin [get_ports -quiet $name]
  }
  if {![llength $pin]} {
    give_up "unannotated driver $name is not in the design"
  }
  set net [get_nets -of_objects $pin]
  if {![llength [get_pins -of_objects $net -filter "direction == input"]]} {
    incr dangling
  }
}
set unannotated [expr {$unannotated - $dangling}]
note "unannotated   $unannotated drivers, $partial in part ($dangling more drive no load)"
if {$unannotated + $partial > 0} {
  lappend failures "$unannotated unannotated and $partial partly annotated drivers ($out/$mode.annotation.rpt)"
}

# ----------------------------------------------------------------------------
# Setup and hold
# ----------------------------------------------------------------------------

note ""
note [format "%-6s %10s %10s %10s %10s" corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
foreach corner [dict keys $libraries] {
  set setup      [worst_slack -max -corner $corner]
  set setup_tns  [total_negative_slack -max -corner $corner]
  set hold       [worst_slack -min -corner $corner]
  set hold_tns   [total_negative_slack -min -corner $corner]
  note [format "%-6s %10.3f %10.3f %10.3f %10.3f" $corner $setup $setup_tns $hold $hold_tns]
  if {$setup < 0} {
    lappend failures "setup slack [format %.3f $setup] ns at $corner"
  }
  if {$hold < 0} {
    lappend failures "hold slack [format %.3f $hold] ns at $corner"
  }
  report_checks -path_delay max -corner $corner -group_path_count 20 -digits 3 \
    -fields {slew cap} > $out/$mode.$corner.setup.rpt
  report_checks -path_delay min -corner $corner -group_path_count 20 -digits 3 \
    -fields {slew cap} > $out/$mode.$corner.hold.rpt
}

# ----------------------------------------------------------------------------
# Clock arrival at every flop and SRAM
# ----------------------------------------------------------------------------

# Each sink's rising-edge arrival, early and late, from report_arrival. The
# edge-triggered registers include the SRAMs' clock pins and leave out the
# latch clock gates.
set sinks [all_registers -edge_triggered -clock_pins]
set arrivals {}
set macros {}
foreach pin $sinks {
  set name [get_full_name $pin]
  if {[string match RM_IHPSG13* [get_property [get_property $pin instance] ref_name]]} {
    dict set macros $name 1
  }
  foreach corner [dict keys $libraries] {
    with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
    set found [regexp -all -inline {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text]
    if {![llength $found]} {
      give_up "no rising clock arrival at $name ($corner)"
    }
    foreach {-> clock early late} $found {
      dict set arrivals $corner $name [list $clock $early $late]
    }
  }
}

proc level_of {name} {
  foreach lane $::lanes {
    if {[string match $lane/* $name]} {
      return $lane
    }
  }
  return top
}

set channel [open $out/$mode.clock.rpt w]
note ""
note "clock arrival (limits: insertion $insertion_limit ns late, skew $skew_limit ns between midpoints)"
note [format "%-6s %-8s %6s %8s %8s %8s %8s" corner level sinks "min mid" "mean mid" "max mid" "max late"]
set lane_means {}
foreach corner [dict keys $libraries] {
  set groups {}
  dict for {name value} [dict get $arrivals $corner] {
    lassign $value clock early late
    set level [level_of $name]
    set middle [expr {($early + $late) / 2.0}]
    foreach group [list all $level] {
      dict lappend groups $group [list $name $early $late $middle]
    }
    puts $channel [format "%-5s %-8s %8.4f %8.4f %s" $corner $clock $early $late $name]
  }
  foreach group [concat all top $lanes] {
    if {![dict exists $groups $group]} {
      give_up "no clock sinks in $group"
    }
    set rows [dict get $groups $group]
    set middles [lmap row $rows {lindex $row 3}]
    set lates [lmap row $rows {lindex $row 2}]
    set low [tcl::mathfunc::min {*}$middles]
    set high [tcl::mathfunc::max {*}$middles]
    set latest [tcl::mathfunc::max {*}$lates]
    set mean [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]
    note [format "%-6s %-8s %6d %8.3f %8.3f %8.3f %8.3f" $corner $group [llength $rows] $low $mean $high $latest]
    if {$group ne "all"} continue
    set skew [expr {$high - $low}]
    note [format "%-6s skew %.3f ns, insertion %.3f ns" $corner $skew $latest]
    if {$latest > $insertion_limit} {
      lappend failures "insertion [format %.3f $latest] ns over $insertion_limit at $corner"
    }
    if {$skew > $skew_limit} {
      lappend failures "skew [format %.3f $skew] ns over $skew_limit at $corner"
    }
  }

  # Mean arrival at each lane's flops, which its port budgets count from
  foreach lane $lanes {
    set flops {}
    foreach row [dict get $groups $lane] {
      if {![dict exists $macros [lindex $row 0]]} {
        lappend flops $row
      }
    }
    set early [expr {[tcl::mathop::+ {*}[lmap row $flops {lindex $row 1}]] / [llength $flops]}]
    set late  [expr {[tcl::mathop::+ {*}[lmap row $flops {lindex $row 2}]] / [llength $flops]}]
    dict set lane_means $corner $lane [list $early $late]
  }
}
close $channel

# ----------------------------------------------------------------------------
# Paths through the lane ports
# ----------------------------------------------------------------------------

# The worst setup path through each lane pin at each corner, split where it
# crosses the lane's edge. The arrival at a lane input is taken at the first
# cell inside the lane, and at a lane output at the last cell inside, so the
# net across the edge counts with the top.
set channel [open $out/$mode.ports.tsv w]
puts $channel [join {mode corner lane port direction startpoint endpoint outer boundary arrival slack mean_early mean_late} \t]
foreach corner [dict keys $libraries] {
  foreach lane $lanes {
    lassign [dict get $lane_means $corner $lane] mean_early mean_late
    foreach pin [get_pins $lane/*] {
      set port [get_property $pin name]
      if {$port eq "clk"} continue
      set direction [get_property $pin direction]
      with_output_to_variable text {
        report_checks -through $pin -path_delay max -corner $corner -format full -fields {input_pin} -digits 4
      }
      if {![regexp -line {^Startpoint: (\S+)} $text -> start]} {
        puts $channel [join [list $mode $corner $lane $port $direction - - - - - - $mean_early $mean_late] \t]
        continue
      }
      regexp -line {^Endpoint: (\S+)} $text -> end

      # Whether the top's end of the path is a register or a chip port
      set outer register
      if {[regexp {Startpoint: \S+\s+\(input port} $text] || [regexp {Endpoint: \S+\s+\(output port} $text]} {
        set outer port
      }
      if {![regexp -line {^\s*(-?[0-9.]+)\s+slack} $text -> slack]} {
        give_up "no slack in the path through [get_full_name $pin] ($corner)"
      }
      set boundary ""
      set arrival ""
      set inside 0
      foreach line [split [lindex [split [string map {"data arrival time" \x01} $text] \x01] 0] \n] {
        if {![regexp {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+[v^]\s+(\S+)\s} $line -> time point]} continue
        set here [string match $lane/* $point]
        if {$direction eq "input" && $here} {
          set boundary $point
          set arrival $time
          break
        }
        if {$direction eq "output"} {
          if {$here} {
            set boundary $point
            set arrival $time
            set inside 1
          } elseif {$inside} {
            break
          }
        }
      }
      if {$boundary eq ""} {
        give_up "path through [get_full_name $pin] does not cross the lane edge ($corner)"
      }
      puts $channel [join [list $mode $corner $lane $port $direction $start $end $outer $boundary $arrival $slack $mean_early $mean_late] \t]
    }
  }
}
close $channel

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

note ""
if {[llength $failures]} {
  foreach failure $failures {
    note "  $failure"
  }
  note "FLAT FAIL ($mode): [llength $failures] faults"
  close $summary
  exit 1
}
note "FLAT PASS ($mode)"
close $summary
