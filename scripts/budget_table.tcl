# ============================================================================
# budget_table.tcl  Lane port budgets against flat timing
# ============================================================================

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set flat      [setting FLAT_OUT build/checks/flat]
set out       [setting BUDGET_OUT build/checks/budgets]
set table     [setting BUDGET_TABLE doc/lane_budgets.rst]
set lane_sdc  [setting BUDGET_LANE_SDC constraints/lane.%s.sdc]
set top_sdc   [setting BUDGET_TOP_SDC constraints/onehunga_bf.%s.sdc]
set modes     {func shift}
set corners   {slow fast}
set tolerance 0.0005

set failures {}

proc give_up {text} {
  puts "BUDGET FAIL: $text"
  exit 1
}

# ----------------------------------------------------------------------------
# Constraints of each level
# ----------------------------------------------------------------------------

# The committed SDC runs in an interpreter of its own in which only clocks,
# uncertainty, port delays and the lane's share of the period are recorded.
# Every other command returns nothing, and get_ports returns its patterns.
proc read_constraints {file} {
  if {![file isfile $file]} {
    give_up "missing constraints $file"
  }
  set sdc [interp create]
  $sdc eval {
    set recorded {clocks {} uncertainty {} delays {}}
    proc unknown {args} {
      return ""
    }
    proc source {args} {
      return ""
    }
    proc get_ports {args} {
      return [list ports [lindex $args end]]
    }
    proc get_clocks {names} {
      return $names
    }
    proc at_mean_arrival {clock} {
      return [list -clock $clock]
    }
    proc create_clock {args} {
      set name [lindex $args [expr {[lsearch $args -name] + 1}]]
      set period [lindex $args [expr {[lsearch $args -period] + 1}]]
      dict set ::recorded clocks $name $period
    }
    proc set_clock_uncertainty {args} {
      if {[lsearch $args -setup] < 0} return
      foreach clock [lindex $args end] {
        dict set ::recorded uncertainty $clock [lindex $args [expr {[lsearch $args -setup] + 1}]]
      }
    }
    proc port_delay {kind arguments} {
      set side ""
      set clock ""
      set value ""
      set ports ""
      for {set index 0} {$index < [llength $arguments]} {incr index} {
        set word [lindex $arguments $index]
        switch -- $word {
          -max - -min {
            set side $word
          }
          -clock {
            set clock [lindex $arguments [incr index]]
          }
          -reference_pin {
            incr index
          }
          -add_delay {}
          default {
            if {[string is double -strict $word]} {
              set value $word
            } elseif {[lindex $word 0] eq "ports"} {
              set ports [lindex $word 1]
            }
          }
        }
      }
      if {$side ne "-min"} {
        dict lappend ::recorded delays [list $kind $clock $value $ports]
      }
    }
    proc set_input_delay {args} {
      port_delay input $args
    }
    proc set_output_delay {args} {
      port_delay output $args
    }
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {[catch {$sdc eval $text} message]} {
    give_up "$file: $message"
  }
  set result [$sdc eval {set recorded}]
  foreach {key name} {input input_share output output_share spread pin_spread} {
    dict set result $key [$sdc eval [list expr "\[info exists $name\] ? \$$name : \"\""]]
  }
  interp delete $sdc
  return $result
}

proc port_matches {pattern port} {
  string match [string map {[ \\[ ] \\]} $pattern] $port
}

# The one late delay of the port, on its own clock
proc port_budget {constraints direction port} {
  set found {}
  foreach delay [dict get $constraints delays] {
    lassign $delay kind clock value patterns
    if {$kind ne $direction} continue
    foreach pattern $patterns {
      if {[port_matches $pattern $port]} {
        lappend found [list $clock $value]
      }
    }
  }
  return $found
}

set constraints {}
foreach mode $modes {
  dict set constraints lane $mode [read_constraints [format $lane_sdc $mode]]
  dict set constraints top $mode [read_constraints [format $top_sdc $mode]]
}

# ----------------------------------------------------------------------------
# Paths from the flat session
# ----------------------------------------------------------------------------

set columns {mode corner lane port direction startpoint endpoint outer boundary arrival slack mean_early mean_late}

# A row without a path has a dash from its startpoint to its slack
proc parsed {fields mode} {
  if {[llength $fields] != [llength $::columns]} {
    return 0
  }
  lassign $fields row_mode corner lane port direction start end outer boundary arrival slack mean_early mean_late
  if {$row_mode ne $mode || $corner ni $::corners || $direction ni {input output} || $lane eq "" || $port eq ""} {
    return 0
  }
  if {![string is double -strict $mean_early] || ![string is double -strict $mean_late]} {
    return 0
  }
  if {$start eq "-"} {
    return [expr {[lsearch -all -not -exact [list $end $outer $boundary $arrival $slack] -] eq ""}]
  }
  return [expr {$outer in {register port} && $end ne "" && $boundary ne ""
    && [string is double -strict $arrival] && [string is double -strict $slack]}]
}

set rows {}
foreach mode $modes {
  set file $flat/$mode.ports.tsv
  if {![file isfile $file]} {
    give_up "missing $file (make check-flat writes it)"
  }
  set channel [open $file]
  set header [split [gets $channel] \t]
  if {$header ne $columns} {
    give_up "$file: unexpected header"
  }
  set pins {}
  while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    if {![parsed $fields $mode]} {
      give_up "$file: unparsed line '$line'"
    }
    lassign [lrange $fields 1 3] corner lane port
    if {[dict exists $pins $corner $lane/$port]} {
      give_up "$file: $lane/$port is listed twice at the $corner corner"
    }
    dict set pins $corner $lane/$port 1
    lappend rows $fields
  }
  close $channel
  if {![dict size $pins]} {
    give_up "$file has no ports"
  }

  # Each corner with the same lane pins
  foreach corner $corners {
    if {![dict exists $pins $corner]} {
      give_up "$file has no ports at the $corner corner"
    }
    if {[lsort [dict keys [dict get $pins $corner]]] ne [lsort [dict keys [dict get $pins [lindex $corners 0]]]]} {
      give_up "$file: the $corner corner lists other lane pins than the [lindex $corners 0] corner"
    }
  }
}

# ----------------------------------------------------------------------------
# Budgets and measured parts
# ----------------------------------------------------------------------------

# The lane's part of a path is its pin-to-register or register-to-pin time,
# counted from the mean clock arrival at the lane's flops, as its SDC counts
# the port delay. The top's part is the rest of the period less setup
# uncertainty, less the path's slack, so the two parts and the slack add up
# to the flat path. Where the top's end of the path is a chip port, the
# port's own delay takes part of the top's share, so only the lane's part is
# held to its budget there.
file mkdir $out
set detail [open $out/lane_budgets.tsv w]
puts $detail [join {mode corner lane port direction lane_budget top_budget available lane_used top_used slack startpoint endpoint} \t]
set groups {}
set members {}
set corner_faults {}
foreach corner $corners {
  dict set corner_faults $corner {}
}
foreach row $rows {
  lassign $row mode corner lane port direction start end outer boundary arrival slack mean_early mean_late
  if {$port in {test_mode scan_en}} continue

  set lane_constraints [dict get $constraints lane $mode]
  set top_constraints [dict get $constraints top $mode]
  set budgets [port_budget $lane_constraints $direction $port]
  if {[llength $budgets] != 1} {
    lappend failures "$mode $port: [llength $budgets] late delays in the lane constraints"
    continue
  }
  lassign [lindex $budgets 0] clock delay
  if {![dict exists $lane_constraints clocks $clock] || ![dict exists $top_constraints clocks $clock]} {
    lappend failures "$mode $port: clock $clock is missing at one level"
    continue
  }
  set lane_period [dict get $lane_constraints clocks $clock]
  set lane_margin [dict get $lane_constraints uncertainty $clock]
  set available [expr {[dict get $top_constraints clocks $clock] - [dict get $top_constraints uncertainty $clock]}]
  # The lane's port delays carry the spread of its clock pin in the top on
  # top of the top's budget, so the spread goes back to the lane's side.
  set spread [dict get $lane_constraints spread]
  if {$spread eq ""} {
    set spread 0.0
  }
  set lane_budget [expr {$lane_period - $lane_margin - $delay + $spread}]

  # The top has the rest of the period less uncertainty once the lane has
  # its share, so the lane's constraints must leave the lane exactly the
  # share of the port's direction, with no margin of their own. An SDC
  # without shares splits the period by its port delays alone.
  set share [dict get $lane_constraints $direction]
  if {$share eq ""} {
    set share $lane_budget
  }
  set top_budget [expr {$available - $share}]
  if {abs($lane_budget - $share) > $tolerance || $lane_budget <= 0 || $top_budget <= 0} {
    lappend failures [format "%s %s: the lane's constraints leave it %.3f ns, its share is %.3f ns of %.3f ns" \
      $mode $port $lane_budget $share $available]
  }

  set key [list $mode [regsub {\[\d+\]$} $port ""] $direction]
  dict set groups $key $corner lane_budget $lane_budget
  dict set groups $key $corner top_budget $top_budget
  dict set groups $key $corner available $available
  dict set members $key $port 1

  if {$start eq "-"} {
    puts $detail [join [list $mode $corner $lane $port $direction $lane_budget $top_budget $available - - - - -] \t]
    continue
  }
  if {$direction eq "input"} {
    set top_used [expr {$arrival - $mean_late}]
    set lane_used [expr {$available - $top_used - $slack}]
  } else {
    set lane_used [expr {$arrival - $mean_early}]
    set top_used [expr {$available - $lane_used - $slack}]
  }
  set sides [list lane $lane_used $lane_budget]
  if {$outer eq "register"} {
    lappend sides top $top_used $top_budget
    set top_used [format %.3f $top_used]
  } else {
    set top_used "port"
  }
  puts $detail [join [list $mode $corner $lane $port $direction \
    [format %.3f $lane_budget] [format %.3f $top_budget] [format %.3f $available] \
    [format %.3f $lane_used] $top_used [format %.3f $slack] $start $end] \t]

  foreach {side used budget} $sides {
    if {$used > $budget + $tolerance} {
      set failure [format "%s %s %s/%s: %s part %.3f ns over its budget of %.3f ns (%s to %s)" \
        $mode $corner $lane $port $side $used $budget $start $end]
      lappend failures $failure
      dict lappend corner_faults $corner $failure
    }
    if {![dict exists $groups $key $corner $side] || $used > [lindex [dict get $groups $key $corner $side] 0]} {
      dict set groups $key $corner $side [list $used $lane/$port]
    }
  }
}
close $detail

# ----------------------------------------------------------------------------
# Hand-off table
# ----------------------------------------------------------------------------

# Every port is listed in functional mode, and the scan ports, whose setup
# is false in that mode, in shift mode, one row a corner.
set body {}
foreach key [lsort -index 1 [dict keys $groups]] {
  lassign $key mode name direction
  if {[string match scan_* $name] ? $mode ne "shift" : $mode ne "func"} continue
  set width [dict size [dict get $members $key]]
  set label [expr {$width > 1 ? "$name\[[expr {$width - 1}]:0\]" : $name}]
  foreach corner $corners {
    if {![dict exists $groups $key $corner]} {
      give_up "$mode $label has no rows at the $corner corner"
    }
    set group [dict get $groups $key $corner]
    set sum [expr {[dict get $group lane_budget] + [dict get $group top_budget]}]
    if {[dict exists $group lane]} {
      lassign [dict get $group lane] lane_used lane_at
      set lane_used [format %.3f $lane_used]
      if {[dict exists $group top]} {
        lassign [dict get $group top] top_used top_at
        set top_used [format %.3f $top_used]
      } else {
        lassign {"port" -} top_used top_at
      }
    } else {
      lassign {"no path" "no path" - -} lane_used top_used lane_at top_at
    }
    lappend body [list $label $direction $mode $corner \
      [format %.3f [dict get $group lane_budget]] [format %.3f [dict get $group top_budget]] \
      [format %.3f $sum] $lane_used $top_used $lane_at $top_at]
  }
}
set header {
  {Port Dir Mode Corner Lane Top Sum Lane Top "Worst lane" "Worst top"}
  {"" "" "" "" budget budget "" used used part part}
}
set widths {}
for {set column 0} {$column < [llength [lindex $header 0]]} {incr column} {
  lappend widths [tcl::mathfunc::max {*}[lmap row [concat $header $body] {string length [lindex $row $column]}]]
}
set rule [join [lmap width $widths {string repeat = $width}] " "]
set lines [list $rule]
foreach row $header {
  lappend lines [string trimright [join [lmap cell $row width $widths {format %-${width}s $cell}] " "]]
}
lappend lines $rule
foreach row $body {
  lappend lines [string trimright [join [lmap cell $row width $widths {format %-${width}s $cell}] " "]]
}
lappend lines $rule

set channel [open $table w]
puts $channel ".. Generated by 'make check-budgets' (scripts/budget_table.tcl) from the flat timing of the final netlists; do not edit."
puts $channel ""
puts $channel "================="
puts $channel "Lane port budgets"
puts $channel "================="
puts $channel ""
puts $channel "Each path between the top and a lane is split at the lane's edge. The lane's"
puts $channel "budget is its share of the period less setup uncertainty, which its own"
puts $channel "constraints leave inside the lane, counted from the mean clock arrival at its"
puts $channel "flops. The top has the rest, so the uncertainty is taken once, on the top's"
puts $channel "side. The used times are measured at the slow and at the fast corner in the"
puts $channel "flat timing of both final netlists with their extracted parasitics, and the"
puts $channel "net across the lane's edge counts with the top. Both corners are held to the"
puts $channel "same budgets. The worst bit of each port over the four lanes is given at"
puts $channel "each corner in the following table, in ns. A port marked 'no path' has no"
puts $channel "timed path in its mode, because it is unread inside the lane or held by case"
puts $channel "analysis. Where the top's end of a path is a chip port (marked 'port'), the"
puts $channel "port's own delay takes part of the top's share, and only the lane's part is"
puts $channel "held to its budget."
puts $channel ""
foreach line $lines {
  puts $channel $line
}
close $channel

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

puts "budget table: $table, every bit in $out/lane_budgets.tsv"
puts "faults by corner: [join [lmap {corner found} $corner_faults {list $corner [llength $found]}] {, }]"
set failures [dict keys [dict create {*}[concat {*}[lmap failure $failures {list $failure 1}]]]]
if {[llength $failures]} {
  # The first faults of the fast corner too, which the slow corner's would hide
  set shown [lrange $failures 0 19]
  foreach corner [lrange $corners 1 end] {
    foreach failure [lrange [dict get $corner_faults $corner] 0 9] {
      if {$failure ni $shown} {
        lappend shown $failure
      }
    }
  }
  foreach failure $shown {
    puts "  $failure"
  }
  puts "BUDGET FAIL: [llength $failures] faults"
  exit 1
}
puts "BUDGET PASS: [expr {[llength $rows] / [llength $corners]}] lane pins"
