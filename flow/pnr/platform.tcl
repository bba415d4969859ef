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
