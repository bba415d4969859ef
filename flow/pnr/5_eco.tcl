source [file join [file dirname [info script]] platform.tcl]

read_stage 5_route 1
set block [ord::get_db_block]

# extract_parasitics drops the router's patches (minimum-area and enclosure fills), so no
# database is written in this session. It decides the changes on the extracted parasitics and
# writes them to 5_eco.changes.tcl, which 5_eco_apply.tcl makes on the routed database.
set changes_file $::env(PNR_DIR)/5_eco.changes.tcl

# EXTRACTED PARASITICS
# The kit has one extraction model, read at both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
set spef $::env(PNR_DIR)/5_eco.before.spef
write_spef $spef
foreach corner {ss ff} {
  read_spef -corner $corner $spef
}
report_slacks "after detailed route"

# Both are read in functional mode, with scan_en low, as sign-off reads them: scan_en is held
# in both modes, so its paths into the scan enables are timed in neither. The kit's scan flops
# time SI without a condition, so the shift hops stay in the hold figure.
set_case_analysis 0 [get_ports scan_en]
proc worst {kind} {
  set worst 1.0
  foreach corner {ss ff} {
    set scene [sta::find_scene $corner]
    set slack [sta::worst_slack_scene $scene $kind]
    if {$slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst * 1e12}]
}
set setup_wns [worst max]
set hold_wns [worst min]
puts [format "ECO before: setup WNS %.1f ps, hold WNS %.1f ps (functional mode, SS and FF)" $setup_wns $hold_wns]

# An ECO mends the last few violations. A larger miss goes back to placement or the RTL.
set eco_limit [expr {[info exists ::env(ECO_LIMIT)] ? $::env(ECO_LIMIT) : -50.0}]
set changes [open $changes_file w]
puts $changes "# Written by 5_eco.tcl: threshold swaps, made by 5_eco_apply.tcl on the routed database."
if {$setup_wns < $eco_limit || $hold_wns < $eco_limit} {
  puts [format "ECO skipped: setup WNS %.1f ps, hold WNS %.1f ps, beyond the %.0f ps an ECO mends" \
    $setup_wns $hold_wns $eco_limit]
  close $changes
  exit
}

# THRESHOLD SWAPS
# The kit's R, L and SL cells of one function share their footprint and pins, so a swap moves
# no wire and the extracted parasitics stay valid. Setup paths get faster flavours, hold paths
# slower ones where the cell keeps setup slack. Clock gates, the tree and the macros are left
# alone, and registers too but for the one that launches a setup path (below).
set margin 5.0                           ;# ps, sought at both corners
set hold_keep 30.0                       ;# ps of setup slack that a cell must keep to be slowed
set faster {_R _L _L _SL}
set slower {_SL _L _L _R}
proc twin {inst order} {
  set name [get_property [get_lib_cells -of_objects $inst] name]
  foreach {from to} $order {
    if {[string match *_ASAP7_75t$from $name]} {
      set twin [string range $name 0 end-[string length $from]]$to
      if {[llength [get_lib_cells -quiet */$twin]] > 0} {
        return $twin
      }
    }
  }
  return ""
}
# The cells of a path that may be swapped: its combinational cells, and for setup also the
# register that launches it, when that register's own hold slack can spare a faster flavour.
# A path object lives only until the next timing update, which a slack query can start, so
# each round first copies its paths' output pins and only then reads slack and swaps.
proc path_outputs {paths} {
  set result {}
  foreach path $paths {
    set pins {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output"} {
        lappend pins [get_full_name $pin]
      }
    }
    lappend result $pins
  }
  return $result
}
proc candidates {pins launch} {
  set cells {}
  foreach name $pins {
    set pin [get_pins $name]
    set inst [get_cells -of_objects $pin]
    set master [get_property [get_lib_cells -of_objects $inst] name]
    if {[regexp {^(clkbuf|clock_delay|delaybuf|clkload)} [get_full_name $inst]] || [regexp {^(ICG|DLL|fakeram)} $master]} {
      continue
    }
    if {[regexp {^(SDF|DFF)} $master]
        && !($launch && [llength $cells] == 0 && [get_property $pin slack_min] * 1e12 > $::hold_keep_launch)} {
      continue
    }
    lappend cells [list $inst $pin]
  }
  return $cells
}
set hold_keep_launch 20.0                ;# ps of hold slack that a launching register must keep
set swaps [dict create]
proc swap {inst twin} {
  replace_cell $inst [lindex [get_lib_cells */$twin] 0]
  dict set ::swaps [[sta::sta_to_db_inst $inst] getName] $twin
}

for {set round 0} {$round < 8} {incr round} {
  set outputs [path_outputs [find_timing_paths -path_delay max -corner ss -group_path_count 2000 \
                               -endpoint_path_count 1 -slack_max $margin]]
  set chosen [dict create]
  foreach pins $outputs {
    foreach entry [candidates $pins 1] {
      set inst [lindex $entry 0]
      set twin [twin $inst $faster]
      if {$twin ne ""} {
        dict set chosen [get_full_name $inst] [list $inst $twin]
      }
    }
  }
  dict for {name entry} $chosen {
    swap {*}$entry
  }
  puts [format "ECO setup round %d: %d cells faster, setup WNS %.1f ps" $round [dict size $chosen] [worst max]]
  if {[dict size $chosen] == 0} {
    break
  }
}
for {set round 0} {$round < 8} {incr round} {
  set outputs {}
  foreach corner {ff ss} {
    lappend outputs {*}[path_outputs [find_timing_paths -path_delay min -corner $corner -group_path_count 2000 \
                                        -endpoint_path_count 1 -slack_max $margin]]
  }
  set chosen [dict create]
  foreach pins $outputs {
    foreach entry [candidates $pins 0] {
      lassign $entry inst pin
      set twin [twin $inst $slower]
      if {$twin ne "" && [get_property $pin slack_max] * 1e12 > $hold_keep} {
        dict set chosen [get_full_name $inst] [list $inst $twin]
      }
    }
  }
  dict for {name entry} $chosen {
    swap {*}$entry
  }
  puts [format "ECO hold round %d: %d cells slower, hold WNS %.1f ps, setup WNS %.1f ps" $round [dict size $chosen] [worst min] [worst max]]
  if {[dict size $chosen] == 0} {
    break
  }
}

# SLEW
# Slew is checked with scan_en free, since the scan enable nets switch in shift, at each corner
# against the limits less a margin (set_max_transition in this session only: the tighter of
# it and Liberty's limit holds). The driver of each net over it gets a faster flavour where its
# output keeps hold slack. A pin that no swap mends is counted and left to the report.
set slew_goal 290.0                      ;# ps, against Liberty's 320 ps
proc slew_violators {corner} {
  set report [file tempfile report_path .rpt]
  close $report
  report_check_types -max_slew -violators -corner $corner -digits 1 > $report_path
  set pins {}
  set fh [open $report_path]
  while {[gets $fh line] >= 0} {
    if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \(VIOLATED\)$} $line -> pin limit slew slack]} {
      lappend pins $pin
    } elseif {[string match *VIOLATED* $line]} {
      error "ECO: unparsed line in the slew report: $line"
    }
  }
  close $fh
  file delete $report_path
  return $pins
}
# The first pins left in the last round are named in the log.
proc slew_left {corner name reason} {
  if {$::slew_named < 10} {
    puts "ECO slew left at $corner: $name, [get_property [get_pins $name] slew_max] ps, $reason"
    incr ::slew_named
  }
}
unset_case_analysis [get_ports scan_en]
set_max_transition $slew_goal [current_design]
set slew_swaps 0
for {set round 0} {$round < 3} {incr round} {
  set chosen [dict create]
  set over 0
  set stuck 0
  set slew_named 0
  foreach corner {ss ff} {
    foreach name [slew_violators $corner] {
      incr over
      set pin [get_pins $name]
      if {[get_property $pin direction] eq "output"} {
        set driver $pin
      } else {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      }
      if {[llength $driver] != 1} {
        incr stuck
        slew_left $corner $name "driven from a port"
        continue
      }
      set inst [get_cells -of_objects $driver]
      set master [get_property [get_lib_cells -of_objects $inst] name]
      set twin [twin $inst $faster]
      if {[regexp {^(clkbuf|clock_delay|delaybuf|clkload)} [get_full_name $inst]] || [regexp {^(ICG|DLL|fakeram|TIE)} $master]
          || $twin eq "" || [get_property $driver slack_min] * 1e12 <= $hold_keep_launch} {
        incr stuck
        slew_left $corner $name "driver [get_full_name $inst] ($master) kept"
        continue
      }
      dict set chosen [get_full_name $inst] [list $inst $twin]
    }
  }
  dict for {name entry} $chosen {
    swap {*}$entry
  }
  incr slew_swaps [dict size $chosen]
  puts [format "ECO slew round %d: %d pins over %.0f ps at SS and FF, %d drivers faster, %d without a swap" \
    $round $over $slew_goal [dict size $chosen] $stuck]
  if {[dict size $chosen] == 0} {
    break
  }
}
set_case_analysis 0 [get_ports scan_en]
puts [format "ECO after the slew swaps: setup WNS %.1f ps, hold WNS %.1f ps (functional mode)" [worst max] [worst min]]

dict for {name twin} $swaps {
  puts $changes [list eco_swap $name $twin]
}
close $changes
puts [format "ECO %d cells swapped; setup WNS %.1f ps, hold WNS %.1f ps with the same parasitics" \
  [dict size $swaps] [worst max] [worst min]]
unset_case_analysis [get_ports scan_en]
report_slacks "after the swaps"
