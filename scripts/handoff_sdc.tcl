# ============================================================================
# handoff_sdc.tcl  Standalone constraints of one level and mode
# ============================================================================

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    puts "HANDOFF SDC FAIL: $name is not set"
    exit 2
  }
  return $default
}

set step       [setting HANDOFF_STEP]
set level      [setting HANDOFF_LEVEL]
set netlist    [setting HANDOFF_NETLIST]
set spef_slow  [setting HANDOFF_SPEF_SLOW]
set spef_fast  [setting HANDOFF_SPEF_FAST]
set sdc        [setting HANDOFF_SDC]
set out        [setting HANDOFF_OUT]
set lane_views [setting HANDOFF_LANE_VIEWS none]
set quiet      [setting HANDOFF_QUIET_WARNINGS none]
set warnings   [setting HANDOFF_WARNINGS]
set threads    [setting THREADS 4]

proc give_up {text} {
  puts "HANDOFF SDC FAIL ($::level, [file tail $::sdc]): $text"
  exit 1
}

# Runs a reading command and refuses any warning or error that it prints,
# but for warnings whose code matches a pattern in allowed or whose line is
# in expected. Returns the warnings that it let pass.
proc read_clean {what command {allowed {}} {expected {}}} {
  set text ""
  if {[catch {with_output_to_variable text $command} message]} {
    foreach line [lrange [regexp -all -inline -line {^.*ERROR.*$} $text] 0 4] {
      puts "  $line"
    }
    give_up "$what: $message"
  }
  set faults {}
  set let_pass {}
  foreach line [regexp -all -inline -line {^.*(?:WARNING|ERROR).*$} $text] {
    set line [string trim $line]
    set pass [expr {$line in $expected}]
    if {[regexp {WARNING (\S+)\]} $line -> code]} {
      foreach pattern $allowed {
        set pass [expr {$pass || [string match $pattern $code]}]
      }
    }
    if {$pass} {
      lappend let_pass $line
    } else {
      lappend faults $line
    }
  }
  if {[llength $faults]} {
    foreach line [lrange $faults 0 9] {
      puts "  $line"
    }
    give_up "$what: [llength $faults] warnings or errors"
  }
  return $let_pass
}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

switch -- $level {
  lane {
    set sram RM_IHPSG13_1P_256x32_c2_bm_bist
  }
  onehunga_bf {
    set sram RM_IHPSG13_1P_256x64_c2_bm_bist
  }
  default {
    give_up "unknown level $level"
  }
}

set libraries [dict create \
  slow [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $sram_kit/lib/${sram}_slow_1p08V_125C.lib] \
  fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $sram_kit/lib/${sram}_fast_1p32V_m55C.lib]]
set lefs [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef $sram_kit/lef/$sram.lef]
if {$level eq "onehunga_bf"} {
  dict lappend libraries slow $lane_views/lane_slow.lib
  dict lappend libraries fast $lane_views/lane_fast.lib
  lappend lefs $lane_views/lane.lef
}

foreach file [concat $netlist $spef_slow $spef_fast $sdc $lefs {*}[dict values $libraries]] {
  if {![file isfile $file] || [file size $file] == 0} {
    give_up "missing or empty input $file"
  }
}

set_thread_count $threads
define_corners slow fast
dict for {corner files} $libraries {
  foreach file $files {
    read_clean "read_liberty $file" [list read_liberty -corner $corner $file]
  }
}
foreach file $lefs {
  read_clean "read_lef $file" [list read_lef $file]
}

# ----------------------------------------------------------------------------
# Design and parasitics
# ----------------------------------------------------------------------------

read_clean "read_verilog $netlist" [list read_verilog $netlist]
read_clean "link_design $level" [list link_design $level] $quiet
read_clean "read_spef $spef_slow" [list read_spef -corner slow $spef_slow]
read_clean "read_spef $spef_fast" [list read_spef -corner fast $spef_fast]

# The clock trees are built, so the constraints propagate the clocks and
# count the port delays from the mean arrival at the port registers.
set ::clock_tree_built 1

# ----------------------------------------------------------------------------
# Write: constraints as the final session resolves them
# ----------------------------------------------------------------------------

# The warnings of the committed constraints are kept, because the written
# file gives the same ones and only those may pass when it is read again.
if {$step eq "write"} {
  set let_pass [read_clean "read_sdc $sdc" [list read_sdc $sdc] *]
  set channel [open $warnings w]
  puts -nonewline $channel [join [concat $let_pass {""}] \n]
  close $channel
  file mkdir [file dirname $out]
  write_sdc -digits 4 $out
  puts "HANDOFF SDC written: $out from $sdc"
  exit 0
}

if {$step ne "read"} {
  give_up "unknown step $step"
}

# ----------------------------------------------------------------------------
# Read: a fresh session takes the written file as it is
# ----------------------------------------------------------------------------

if {![file isfile $warnings]} {
  give_up "no record of the committed constraints' warnings ($warnings)"
}
set channel [open $warnings]
set expected [lsearch -all -inline -not [split [read $channel] \n] {}]
close $channel
read_clean "read_sdc $sdc" [list read_sdc $sdc] {} $expected

with_output_to_variable text {check_setup -verbose}
set faults [lmap line [split $text \n] {
  set line [string trim $line]
  if {$line eq "" || $line in $expected} continue
  set line
}]
if {[llength $faults]} {
  puts [join $faults \n]
  give_up "check_setup reports faults"
}

# Worst slack at each port over both corners, by bus
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set buses {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $clock_ports} continue
  regsub {\[\d+\]$} $name {[*]} bus
  foreach {side property} {setup slack_max hold slack_min} {
    set slack [get_property $port $property]
    if {![string is double -strict $slack] || $slack > 1e20} continue
    if {![dict exists $buses $bus $side] || $slack < [dict get $buses $bus $side]} {
      dict set buses $bus $side $slack
    }
  }
  dict set buses $bus direction [get_property $port direction]
}

set report [open $out w]
puts $report "constraints  $sdc"
puts $report "netlist      $netlist"
puts $report "parasitics   slow $spef_slow, fast $spef_fast"
puts $report ""
puts $report [format "%-20s %-6s %10s %10s" port dir "setup (ns)" "hold (ns)"]
foreach bus [lsort [dict keys $buses]] {
  set row [dict get $buses $bus]
  set cells {}
  foreach side {setup hold} {
    if {[dict exists $row $side]} {
      lappend cells [format %.3f [dict get $row $side]]
    } else {
      lappend cells -
    }
  }
  puts $report [format "%-20s %-6s %10s %10s" $bus [dict get $row direction] {*}$cells]
}
puts $report ""
puts $report [format "worst setup %.3f ns, worst hold %.3f ns" [worst_slack -max] [worst_slack -min]]
close $report
puts "HANDOFF SDC read: $sdc in a fresh session, port slack in $out"
