source [file join [file dirname [info script]] settings.tcl]
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(THREADS)

source $platform/liberty_suppressions.tcl

# LEF
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/$app_master.lef
read_lef $platform/lef/$state_master.lef

# LIBERTY BY CORNER
# A timing view is written with its own corner alone, named by CORNER.
set corners {ss ff}
if {[info exists ::env(CORNER)]} {
  set corners $::env(CORNER)
}
define_corners {*}$corners
foreach vt {RVT LVT SLVT} {
  foreach corner $corners {
    set kit_corner [string toupper $corner]
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${kit_corner}_nldm_2\[12\]*] {
      read_liberty -corner $corner $lib
    }
  }
}

# The SRAMs have a typical view only, so each corner reads it and the SDC derates it.
foreach macro [list $app_master $state_master] {
  foreach corner $corners {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}

proc names {objects} {
  set result {}
  foreach object $objects {
    lappend result [get_full_name $object]
  }
  return [lsort -dictionary $result]
}
proc macros_of {master_name} {
  set result {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend result [$inst getName]
    }
  }
  return [lsort -dictionary $result]
}

# Once the tree is built, the constraints count port budgets from the mean clock arrival.
proc read_stage {stage {tree_built 0}} {
  read_db $::env(PNR_DIR)/$stage.odb
  set ::clock_tree_built $tree_built
  read_sdc $::env(PNR_SDC)
  # The functional constraints hold scan_en low. The flow frees it, so that its tree is
  # buffered and the shift paths into the scan inputs get their hold repair.
  unset_case_analysis [get_ports scan_en]
  source $::platform/setRC.tcl
  # M8 and M9 carry no signals, but the grid analysis needs a resistance there.
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
  set_routing_layers -signal [join $::signal_layers -] -clock [join $::clock_layers -]
  set_dont_use $::dont_use_cells
}

# Setup and hold at both corners, in ps, for the stage logs. Setup is read in functional mode
# with scan_en low, hold with scan_en free so that the shift paths count too.
proc report_slacks {stage} {
  set_case_analysis 0 [get_ports scan_en]
  foreach corner {ss ff} {
    set scene [sta::find_scene $corner]
    set setup($corner) [format "setup WNS %.1f ps, TNS %.1f ps" \
      [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}]]
  }
  unset_case_analysis [get_ports scan_en]
  foreach corner {ss ff} {
    set scene [sta::find_scene $corner]
    puts [format "TIMING %s at %s: %s, hold WNS %.1f ps, TNS %.1f ps" $stage [string toupper $corner] \
      $setup($corner) [expr {[sta::worst_slack_scene $scene min] * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]
  }
}

# Spread of the clock arrival over the registers and macros of one clock, at SS.
proc report_clock_arrivals {clock} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    lappend arrivals [expr {[get_property $pin arrival_max_rise] * 1.0}]
  }
  set arrivals [lsort -real $arrivals]
  set count [llength $arrivals]
  puts [format "TIMING clock %s at SS: %d sinks, insertion %.1f to %.1f ps, median %.1f ps, skew %.1f ps (%.1f ps without the first and last 1%%)" \
    $clock $count [lindex $arrivals 0] [lindex $arrivals end] [lindex $arrivals [expr {$count / 2}]] \
    [expr {[lindex $arrivals end] - [lindex $arrivals 0]}] \
    [expr {[lindex $arrivals end-[expr {$count / 100}]] - [lindex $arrivals [expr {$count / 100}]]}]]
}

proc write_stage {stage} {
  write_db $::env(PNR_DIR)/$stage.odb
}

# Hold repair left scan hops short of their margin where the two flops sit on leaves up to
# 100 ps apart at FF, each hop already behind one of its delay cells. Such a scan input gets
# delay cells of its own, since the hop has slack to spare for setup.
# With a list of start points (the scan input ports), only hops from them are repaired.
proc repair_scan_hold {margin {estimate -placement} {from {}}} {
  set count 0
  set from_args {}
  if {[llength $from] > 0} {
    set from_args [list -from $from]
  }
  for {set round 0} {$round < 3} {incr round} {
    set pins [dict create]
    foreach corner {ff ss} {
      foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 5000 \
                      -endpoint_path_count 1 -slack_max $margin {*}$from_args] {
        set pin [get_property $path endpoint]
        if {[get_property $pin lib_pin_name] ne "SI"} {
          continue
        }
        set deficit [expr {$margin - [get_property $path slack]}]
        set name [get_full_name $pin]
        if {![dict exists $pins $name] || [lindex [dict get $pins $name] 1] < $deficit} {
          dict set pins $name [list $pin $deficit]
        }
      }
    }
    if {[dict size $pins] == 0} {
      break
    }
    dict for {name entry} $pins {
      lassign $entry pin deficit
      set cell [expr {$deficit > 30 ? "HB4xp67_ASAP7_75t_R" : "HB2xp67_ASAP7_75t_R"}]
      insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name scan_hold_$::scan_hold_count \
        -net_name scan_hold_${::scan_hold_count}_y
      incr ::scan_hold_count
      incr count
    }
    estimate_parasitics $estimate
  }
  return $count
}
set scan_hold_count 0

# OUTPUT PORT BUFFERS
# Every output port is driven by a buffer at its pin, so that the block's own wire to the pin
# stays out of the clock-to-output arcs that the timing models give: in f11 sb_ready's driver
# sat about 44 ps of wire from its pin, and hd_last's port buffer drove 11.5 ps of wire. A
# buffer that alone drives its port's net is moved to the pin; any other driver gets a new
# buffer at the pin. Constant and clock nets are left alone. The cells are placed at the core
# point nearest to the pin, and the next detailed_placement legalizes them. This is done
# ahead of the repairs, which then buffer the longer wire into each buffer (in t16, moving
# them after the repairs left sb_ready's NOR2 driving that wire, 24.5 ps short of setup).
# The names of the buffers are returned.
proc place_output_buffers {master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  set core [$block getCoreArea]
  set moved 0
  set added 0
  set buffers {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [set net [$bterm getNet]] eq "NULL"
        || [$net getSigType] in {CLOCK POWER GROUND}} {
      continue
    }
    set drivers {}
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers $iterm
      } else {
        incr loads
      }
    }
    if {[llength $drivers] != 1} {
      error "output port [$bterm getName]: [llength $drivers] drivers"
    }
    set driver [[lindex $drivers 0] getInst]
    set driver_master [[$driver getMaster] getName]
    if {[string match TIE* $driver_master]} {
      continue
    }
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2 - [$master getWidth] / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2 - [$master getHeight] / 2}]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    if {$loads == 0 && [llength [$net getBTerms]] == 1 && [string match BUF* $driver_master]} {
      $driver setLocation $x $y
      $driver setPlacementStatus PLACED
      lappend buffers [$driver getName]
      incr moved
      continue
    }
    set name "port_buffer_$::port_buffer_count"
    incr ::port_buffer_count
    set buffer [odb::dbInst_create $block $master $name]
    set pin_net [odb::dbNet_create $block ${name}_y]
    $bterm connect $pin_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $pin_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend buffers $name
    incr added
  }
  puts "PORTS $moved output buffers moved to their pins, $added new buffers at the pins"
  return $buffers
}
set port_buffer_count 0

# The distance from each output port's pin to its driver, in um, at most as far as `limit`.
proc report_output_drivers {limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set far 0
  set worst 0.0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [set net [$bterm getNet]] eq "NULL"} {
      continue
    }
    set box [$bterm getBBox]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] || [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        continue
      }
      set cell [[$iterm getInst] getBBox]
      set distance [expr {(abs(([$cell xMin] + [$cell xMax]) / 2 - ([$box xMin] + [$box xMax]) / 2)
                          + abs(([$cell yMin] + [$cell yMax]) / 2 - ([$box yMin] + [$box yMax]) / 2)) / double($dbu)}]
      set worst [expr {max($worst, $distance)}]
      if {$distance > $limit} {
        incr far
        puts [format "PORTS %s driven by %s %.1f um from its pin" [$bterm getName] [[$iterm getInst] getName] $distance]
      }
    }
  }
  puts [format "PORTS %d output drivers farther than %.1f um from their pins, farthest %.1f um" $far $limit $worst]
}
