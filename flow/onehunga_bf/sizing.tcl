# ============================================================================
# sizing.tcl  Sizing of the drivers on the worst paths
# ============================================================================

# Each cell on the worst path of each end short of the target takes, one
# at a time, the larger size of its own kind that gives that end the most
# slack, unless the worst slack of the design or any limit gets worse.
# Sizes stay within the kinds that the flow may use (::dont_use). Repair
# leaves such ends where its own measure of cost stops it (top run r55: a
# buf_1 with 1.6 ns of delay into 0.17 pF on a lane output path, left at
# -0.192 ns). Cells held in place (locked, firm or fixed) keep their size.

proc usable_sizes {lib_cell} {
  set name [get_name $lib_cell]
  if {![regexp {^(.*)_(\d+)$} $name -> kind drive]} {
    return {}
  }
  set sizes {}
  foreach other [get_lib_cells -quiet */${kind}_*] {
    set other_name [get_name $other]
    if {![regexp {^(.*)_(\d+)$} $other_name -> other_kind other_drive]} continue
    if {$other_kind ne $kind || $other_drive <= $drive} continue
    if {![sta::equiv_cells $lib_cell $other]} continue
    set usable 1
    foreach pattern $::dont_use {
      if {[string match $pattern $other_name]} {
        set usable 0
      }
    }
    if {$usable && [lsearch -exact $sizes $other_name] < 0} {
      lappend sizes $other_name
    }
  }
  return $sizes
}

proc limit_faults {} {
  expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] +
        [sta::max_fanout_violation_count]}
}

proc size_path_drivers {paths_per_round rounds {target 0} {through {}}} {
  set sized 0
  for {set round 0} {$round < $rounds} {incr round} {
    set options [list -path_delay max -group_path_count $paths_per_round -endpoint_path_count 1 \
      -slack_max $target -sort_by_slack]
    if {[llength $through]} {
      lappend options -through $through
    }
    set paths [find_timing_paths {*}$options]
    if {![llength $paths]} break
    set changed 0
    foreach path $paths {
      set end [get_property $path endpoint]
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set pin_name [get_full_name $pin]
        if {[string first / $pin_name] < 0} continue
        if {[get_property $pin direction] ne "output"} continue
        set cell [get_cells -of_objects $pin]
        set inst [sta::sta_to_db_inst $cell]
        if {[$inst isDoNotTouch] || [[$inst getMaster] isBlock] ||
            [$inst getPlacementStatus] in {LOCKED FIRM FIXED}} continue
        set lib_cell [get_lib_cells -of_objects $cell]
        set kept [get_name $lib_cell]
        set sizes [usable_sizes $lib_cell]
        if {![llength $sizes]} continue
        set worst [sta::worst_slack_cmd max]
        set faults [limit_faults]
        set best [get_property $end slack_max]
        set choice $kept
        foreach size $sizes {
          replace_cell $cell $size
          set slack [get_property $end slack_max]
          if {$slack > $best + 0.001 && [sta::worst_slack_cmd max] >= $worst - 0.0005 &&
              [limit_faults] <= $faults} {
            set best $slack
            set choice $size
          }
        }
        replace_cell $cell $choice
        if {$choice ne $kept} {
          incr changed
          incr sized
        }
      }
    }
    puts [format "size_path_drivers: round %d, %d cells sized, worst slack %.3f ns" \
      [expr {$round + 1}] $changed [expr {[sta::worst_slack_cmd max] * 1e9}]]
    if {!$changed} break
  }
  return $sized
}
