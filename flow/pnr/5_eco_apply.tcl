source [file join [file dirname [info script]] platform.tcl]
source [file join [file dirname [info script]] eco.tcl]

# The changes that 5_eco.tcl chose on the extracted parasitics, made on the routed database,
# which keeps the router's patches. A threshold swap keeps footprint and pins, so no wire moves.
# A load split adds a buffer: it is placed legally with every other cell held, and the two nets
# that it touches are routed again, globally and then in detail, while all other wires stay.
# 5_eco_swaps_apply.tcl sets the stages of the second pass.
if {![info exists ::eco_in]} {
  set ::eco_in 5_route
  set ::eco_out 5_eco
}
read_stage $::eco_in 1
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set swapped 0
proc eco_swap {name master} {
  set inst [$::block findInst $name]
  set new [$::db findMaster $master]
  if {$inst eq "NULL" || $new eq "NULL"} {
    error "ECO: no instance $name or no master $master"
  }
  set old [$inst getMaster]
  if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
    error "ECO: $master does not share the footprint of [$old getName]"
  }
  $inst swapMaster $new
  incr ::swapped
}
set splits {}
proc eco_split {net master x y pins} {
  lappend ::splits [list $net $master $x $y $pins]
}
source $::env(PNR_DIR)/$::eco_out.changes.tcl
puts "ECO $swapped cells swapped on the routed database"

if {[llength $splits] > 0} {
  # The same layer adjustments as the global route stage.
  set_global_routing_layer_adjustment M2-M7 0.25
  set_global_routing_layer_adjustment M2 0.5
  global_route -start_incremental
  set touched {}
  set added {}
  # A scan input's delay cell is one of the HB cells, which the platform bars elsewhere.
  unset_dont_use {HB1xp67* HB2xp67* HB3xp67* HB4xp67*}
  set count 0
  foreach split $splits {
    lassign $split net_name master x y pins
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [$db findMaster $master] eq "NULL"} {
      error "ECO: no net $net_name or no master $master"
    }
    set load_pins {}
    foreach name $pins {
      set pin [get_pins -quiet $name]
      if {[llength $pin] != 1 || [sta::sta_to_db_net [get_nets -of_objects $pin]] ne $net} {
        error "ECO: $name is not a load of $net_name"
      }
      lappend load_pins $pin
    }
    incr count
    # insert_buffer appends a number of its own to the names given.
    set made [insert_buffer -buffer_cell [lindex [get_lib_cells */$master] 0] -net [sta_net $net] \
      -load_pins $load_pins -buffer_name eco_split_$count -net_name eco_split_net_$count]
    if {$made eq "" || [set buffer [sta::sta_to_db_inst $made]] eq "NULL"} {
      error "ECO: the buffer of $net_name was not made"
    }
    $buffer setLocation [expr {$x - [[$buffer getMaster] getWidth] / 2}] $y
    $buffer setPlacementStatus PLACED
    lappend added $buffer
    set new_net [[$buffer findITerm Y] getNet]
    lappend touched $net $new_net
    puts [format "ECO split %s: %d loads behind %s (%s) near (%.1f, %.1f) um" $net_name [llength $load_pins] \
      [$buffer getName] $master [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  # Only the new buffers move: every other cell is held in place while they are legalized.
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  foreach buffer $added {
    set box [$buffer getBBox]
    puts [format "ECO placed %s at (%.1f, %.1f) um" [$buffer getName] \
      [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
  }
  foreach net [lsort -unique $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  # The markers that this route leaves stop changing after a few iterations (f13: 247, 228,
  # 149, 130, then 93 through the 60th), so it ends after ten, and 5_eco_clean.tcl routes the
  # nets of any markers left again in a session of its own.
  eco_detailed_route $::env(PNR_DIR)/$::eco_out.drc.rpt 10
  lassign [marker_nets $::env(PNR_DIR)/$::eco_out.drc.rpt] markers nets
  puts "ECO [llength $splits] nets split and routed again; $markers markers left on [llength $nets] nets"
} else {
  # No route: an empty marker report, so that 5_eco_clean.tcl reads none.
  close [open $::env(PNR_DIR)/$::eco_out.drc.rpt w]
}
write_stage $::eco_out

# The result, extracted again
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
write_spef $::env(PNR_DIR)/$::eco_out.after.spef
foreach corner {ss ff} {
  read_spef -corner $corner $::env(PNR_DIR)/$::eco_out.after.spef
}
report_slacks "after the ECO"
# Slew against Liberty's limits, with scan_en free, as the electrical check of sign-off reads it.
foreach corner {ss ff} {
  set report_path $::env(PNR_DIR)/$::eco_out.slew_$corner.rpt
  report_check_types -max_slew -violators -corner $corner -digits 1 > $report_path
  set over 0
  set fh [open $report_path]
  while {[gets $fh line] >= 0} {
    if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \(VIOLATED\)$} $line]} {
      incr over
    } elseif {[string match *VIOLATED* $line]} {
      error "ECO: unparsed line in the slew report: $line"
    }
  }
  close $fh
  puts "ECO slew after the ECO at [string toupper $corner]: $over pins over their limit"
}
set_case_analysis 0 [get_ports scan_en]
report_checks -path_delay max -corner ss -group_path_count 5 -format end -digits 1 > $::env(PNR_DIR)/$::eco_out.timing.rpt
report_checks -path_delay max -corner ss -digits 1 -fields {fanout cap slew} >> $::env(PNR_DIR)/$::eco_out.timing.rpt
report_checks -path_delay min -corner ff -group_path_count 5 -format end -digits 1 >> $::env(PNR_DIR)/$::eco_out.timing.rpt
report_checks -path_delay min -corner ff -digits 1 -fields {fanout cap slew} >> $::env(PNR_DIR)/$::eco_out.timing.rpt
report_checks -path_delay min -corner ss -group_path_count 5 -format end -digits 1 >> $::env(PNR_DIR)/$::eco_out.timing.rpt
