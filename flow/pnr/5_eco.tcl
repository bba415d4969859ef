# TT is read besides SS and FF for the clock pins' slew, which sign-off limits at TT.
set ::env(CORNER) {ss ff tt}
source [file join [file dirname [info script]] platform.tcl]
source [file join [file dirname [info script]] eco.tcl]

# The first pass reads the routed database and may split nets. 5_eco_swaps.tcl runs it again
# on the first pass's result, swaps only, since that pass's route moves other wires too.
if {![info exists ::eco_in]} {
  set ::eco_in 5_route
  set ::eco_out 5_eco
  set ::eco_splits 1
}
read_stage $::eco_in 1
set block [ord::get_db_block]

# extract_parasitics drops the router's patches (minimum-area and enclosure fills), so no
# database is written in this session. It decides the changes on the extracted parasitics and
# writes them to 5_eco.changes.tcl, which 5_eco_apply.tcl makes on the routed database.
set changes_file $::env(PNR_DIR)/$::eco_out.changes.tcl

# EXTRACTED PARASITICS
# The kit has one extraction model, read at both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
set spef $::env(PNR_DIR)/$::eco_out.before.spef
write_spef $spef
foreach corner {ss ff tt} {
  read_spef -corner $corner $spef
}
report_slacks "before the ECO ($::eco_in)"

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

# An ECO mends the last few violations. A larger miss goes back to placement or the RTL. The
# limit counts the worst path only, while the swaps act on every failing path: the routed
# repaired RTL read -67.0 ps on one endpoint with 1.07 ns of total negative slack, less than
# the 1.50 ns at -38.9 ps that the swaps had mended on the run before.
set eco_limit [expr {[info exists ::env(ECO_LIMIT)] ? $::env(ECO_LIMIT) : -80.0}]
set changes [open $changes_file w]
puts $changes "# Written by 5_eco.tcl: threshold swaps and load splits, made by 5_eco_apply.tcl on the routed database."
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
    # The launching register is a candidate too: for setup where its hold slack can spare a
    # faster flavour, for hold where its setup slack can spare a slower one (checked below).
    set hops {}
    if {[regexp {^(SDF|DFF)} $master]} {
      if {[llength $cells] > 0} {
        continue
      }
      if {$launch && [get_property $pin slack_min] <= $::hold_keep_launch} {
        # A pass of swaps only makes no delay cells, so such a register stays.
        if {!$::eco_splits} {
          continue
        }
        set hops [scan_hops_short $pin]
        if {[llength $hops] == 0} {
          continue
        }
      } elseif {!$launch && [dict exists $::scan_launch [get_full_name $inst]]} {
        continue
      }
    }
    lappend cells [list $inst $pin $hops]
  }
  return $cells
}
set hold_keep_launch 20.0                ;# ps of hold slack that a launching register must keep

# A launching register whose hold slack is short only on scan hops, straight from its output
# into the next flop's scan input, may still be made faster: each such scan input gets a delay
# cell of its own, written as a load split. In f12, read_done of APP bank 3 launched a setup
# path 3.9 ps short while its hop into lane_octets[7] kept it slow. The hold rounds then leave
# the register alone, and the hold figures of this session still count those hops.
set scan_hold_master HB4xp67_ASAP7_75t_R
set scan_hops [dict create]
set scan_launch [dict create]
proc scan_hops_short {pin} {
  set hops {}
  foreach path [find_timing_paths -path_delay min -through $pin -group_path_count 50 -endpoint_path_count 1 \
                  -slack_max $::hold_keep_launch] {
    set endpoint [get_property $path endpoint]
    if {[get_property $endpoint lib_pin_name] ne "SI"} {
      return {}
    }
    lappend hops $endpoint
  }
  return $hops
}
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
      lassign $entry inst pin hops
      set twin [twin $inst $faster]
      if {$twin ne ""} {
        dict set chosen [get_full_name $inst] [list $inst $twin]
        foreach hop $hops {
          set iterm [sta::sta_to_db_pin $hop]
          lassign [$iterm getAvgXY] found x y
          dict set scan_hops [get_full_name $hop] [list [[$iterm getNet] getName] $x $y \
            "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
          dict set scan_launch [get_full_name $inst] 1
        }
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
      if {$twin ne "" && [get_property $pin slack_max] > $hold_keep} {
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
          || $twin eq "" || [get_property $driver slack_min] <= $hold_keep_launch} {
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
# LOAD SPLITS
# A net that no swap mends, because its driver is already the fastest flavour, has its far
# loads moved behind a new buffer: every load nearer to the centre of the pins still over the
# goal than to the driver. The buffer is of the driver's kind where that is a buffer, placed at
# the centre of its loads; 5_eco_apply.tcl places it legally and routes both nets again.
# Clock cells, clock gates' outputs, macros and tie cells are left to the report.
set split_nets [dict create]
set split_setup_keep 30.0                ;# ps of setup slack that a split net must have
set slew_limit 320.0                     ;# ps, Liberty's limit, which sign-off holds at every corner
set split_slew [dict create]
foreach corner {ss ff} {
  foreach name [slew_violators $corner] {
    set pin [get_pins $name]
    set net [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      continue
    }
    set inst [get_cells -of_objects $driver]
    set master [get_property [get_lib_cells -of_objects $inst] name]
    if {[regexp {^(clkbuf|clock_delay|delaybuf|clkload)} [get_full_name $inst]] || [regexp {^(ICG|DLL|fakeram|TIE)} $master]} {
      continue
    }
    # A net of the clock tree is left to the clock pins' rule below.
    set clock_tree 0
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      if {[regexp {^(clkbuf|clock_delay|delaybuf|clkload|clock_free_root)} [get_full_name [get_cells -of_objects $load]]]
          || [get_property $load is_register_clock]} {
        set clock_tree 1
        break
      }
    }
    if {$clock_tree} {
      continue
    }
    # Nets and pins are kept as database objects, whose names may differ in their escapes.
    set db_net [sta::sta_to_db_net $net]
    set slew [get_property $pin slew_max]
    if {![dict exists $split_slew $db_net] || $slew > [dict get $split_slew $db_net]} {
      dict set split_slew $db_net $slew
    }
    if {[get_property $pin direction] eq "input"} {
      dict set split_nets $db_net [sta::sta_to_db_pin $pin] 1
    } else {
      dict set split_nets $db_net {} 1
    }
  }
}
# A split adds a buffer's delay to the loads it moves, so a net whose loads have little setup
# slack in functional mode is left to the report, unless a pin is over Liberty's limit: in r15
# one net kept off for 26.2 ps of slack left 13 pins at 324 ps at FF after the apply.
set_case_analysis 0 [get_ports scan_en]
foreach db_net [dict keys $split_nets] {
  if {[dict get $split_slew $db_net] > $slew_limit} {
    continue
  }
  set worst ""
  foreach load [get_pins -quiet -of_objects [sta_net $db_net] -filter "direction == input"] {
    set slack [get_property $load slack_max]
    if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  if {$worst ne "" && $worst < $split_setup_keep} {
    puts [format "ECO split kept off %s: %.1f ps of setup slack at its loads" [$db_net getName] $worst]
    dict unset split_nets $db_net
  }
}

# A setup endpoint that no swap mends, on a net of at least four loads, is split off the same
# way with the other failing loads of its net, since its wire then drives one buffer input: in
# f12 the run register reached four of the data gate copies' enables over 75 ps of wire on a
# net of 31 loads, with every cell of the path already SLVT.
set setup_split_loads 4
foreach path [find_timing_paths -path_delay max -corner ss -group_path_count 200 -endpoint_path_count 1 -slack_max 0] {
  set pin [get_property $path endpoint]
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] != 1 || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] < $setup_split_loads} {
    continue
  }
  set db_net [sta::sta_to_db_net $net]
  dict set split_nets $db_net [sta::sta_to_db_pin $pin] 1
  puts [format "ECO setup split on %s: %s at %.1f ps" [$db_net getName] [get_full_name $pin] [get_property $path slack]]
}
unset_case_analysis [get_ports scan_en]

# CLOCK PINS
# A register's clock pin over the clock slew limit at TT, less a margin, is split off its
# leaf net the same way, behind a clock buffer of its own: in f8 one BUFx12f drove the core
# reset synchronizer's first stage 110 um away, at 78.9 ps at TT (limit 60 ps). The SRAMs'
# clock pins are counted, not split, and the clock gates' pins are left to the tree.
set clock_slew_goal 55.0                 ;# ps at TT, against the clock slew limit of 60 ps
set clock_split_master BUFx4_ASAP7_75t_L
set register_clock_pins [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set register_clock_pins [get_full_name $pin] 1
}
# The limit is set on the design for this report only (a clock-path limit does not reach the
# report), and the report's data pins are passed over.
set_max_transition $clock_slew_goal [current_design]
set clock_nets [dict create]
set clock_over 0
set macro_over 0
foreach name [slew_violators tt] {
  if {![dict exists $register_clock_pins $name]} {
    continue
  }
  set pin [get_pins $name]
  set cell_master [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]
  if {[regexp {^fakeram} $cell_master]} {
    incr macro_over
    continue
  }
  if {![regexp {^(SDF|DFF|DLL)} $cell_master]} {
    continue
  }
  incr clock_over
  set db_net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  puts "ECO clock pin over $clock_slew_goal ps at TT: $name, [get_property $pin slew_max] ps at the slowest corner, net [$db_net getName]"
  dict set split_nets $db_net [sta::sta_to_db_pin $pin] 1
  dict set clock_nets $db_net 1
}
puts "ECO clock pins over $clock_slew_goal ps at TT: $clock_over of registers, $macro_over of SRAMs"
proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}
set split_count 0
set dbu [$block getDbUnitsPerMicron]
# A pass of swaps only names the nets that it would split and leaves them to the reports.
if {!$::eco_splits} {
  foreach net [dict keys $split_nets] {
    puts "ECO split not made in a pass of swaps only: [$net getName]"
  }
  set split_nets [dict create]
}
dict for {net over} $split_nets {
  set net_name [$net getName]
  set driver_term ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver_term $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  # A register clock pin that is its net's only load has nothing to split off: in f11 the
  # engine gate's enable register, moved beside the gate, sat 90 um from its leaf buffer at
  # 78.6 ps at TT. It gets a clock buffer half way along the wire, which halves each wire.
  if {$driver_term ne "" && [llength $loads] == 1 && [dict exists $clock_nets $net]} {
    set load [lindex $loads 0]
    lassign [pin_xy $driver_term] dx dy
    lassign [pin_xy $load] lx ly
    set x [expr {round(($dx + $lx) / 2.0)}]
    set y [expr {round(($dy + $ly) / 2.0)}]
    set name "[[$load getInst] getName]/[[$load getMTerm] getName]"
    puts $changes [list eco_split $net_name $clock_split_master $x $y [list $name]]
    puts [format "ECO split %s: its only load %s behind a new %s half way, at (%.1f, %.1f) um" $net_name \
      $name $clock_split_master [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    incr split_count
    continue
  }
  if {$driver_term eq "" || [llength $loads] < 2} {
    puts "ECO split skipped on $net_name: [llength $loads] loads"
    continue
  }
  lassign [pin_xy $driver_term] dx dy
  # The centre of the loads over the goal; with only the driver over it, of the farthest half.
  set over_pins [lsearch -all -inline -not [dict keys $over] {}]
  set cx 0.0
  set cy 0.0
  set counted 0
  set by_distance {}
  foreach iterm $loads {
    lassign [pin_xy $iterm] x y
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    lappend by_distance [list [expr {abs($x - $dx) + abs($y - $dy)}] $x $y $name]
    if {[lsearch -exact $over_pins $iterm] >= 0} {
      set cx [expr {$cx + $x}]
      set cy [expr {$cy + $y}]
      incr counted
    }
  }
  if {$counted == 0} {
    foreach entry [lrange [lsort -real -decreasing -index 0 $by_distance] 0 [expr {[llength $loads] / 2 - 1}]] {
      set cx [expr {$cx + [lindex $entry 1]}]
      set cy [expr {$cy + [lindex $entry 2]}]
      incr counted
    }
  }
  set cx [expr {$cx / $counted}]
  set cy [expr {$cy / $counted}]
  set moved {}
  set mx 0.0
  set my 0.0
  foreach entry $by_distance {
    lassign $entry distance x y name
    if {abs($x - $cx) + abs($y - $cy) < $distance} {
      lappend moved $name
      set mx [expr {$mx + $x}]
      set my [expr {$my + $y}]
    }
  }
  if {[llength $moved] == 0 || [llength $moved] == [llength $loads]} {
    puts "ECO split skipped on $net_name: [llength $moved] of [llength $loads] loads would move"
    continue
  }
  set master [[[$driver_term getInst] getMaster] getName]
  if {[dict exists $clock_nets $net]} {
    set master $clock_split_master
  } elseif {![string match BUF* $master]} {
    set master BUFx12f_ASAP7_75t_SL
  } elseif {[regexp {^BUFx[23]_} $master]} {
    set master BUFx4f_ASAP7_75t_SL
  }
  set x [expr {round($mx / [llength $moved])}]
  set y [expr {round($my / [llength $moved])}]
  puts $changes [list eco_split $net_name $master $x $y $moved]
  puts [format "ECO split %s: %d of %d loads behind a new %s at (%.1f, %.1f) um" $net_name \
    [llength $moved] [llength $loads] $master [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  incr split_count
}
puts "ECO $split_count nets split"

set_case_analysis 0 [get_ports scan_en]
puts [format "ECO after the slew swaps: setup WNS %.1f ps, hold WNS %.1f ps (functional mode)" [worst max] [worst min]]

dict for {name hop} $scan_hops {
  lassign $hop net_name x y load
  puts $changes [list eco_split $net_name $scan_hold_master $x $y [list $load]]
  puts "ECO scan hop $load: behind a new $scan_hold_master"
}
puts "ECO [dict size $scan_hops] scan inputs behind a delay cell, for [dict size $scan_launch] faster registers"
dict for {name twin} $swaps {
  puts $changes [list eco_swap $name $twin]
}
close $changes
puts [format "ECO %d cells swapped; setup WNS %.1f ps, hold WNS %.1f ps with the same parasitics" \
  [dict size $swaps] [worst max] [worst min]]
unset_case_analysis [get_ports scan_en]
report_slacks "after the swaps"
