source [file join [file dirname [info script]] platform.tcl]

# The changes that 5_eco.tcl chose on the extracted parasitics, made on the routed database,
# which keeps the router's patches. A threshold swap keeps footprint and pins, so no wire moves.
read_stage 5_route 1
set block [ord::get_db_block]
set db [ord::get_db]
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
source $::env(PNR_DIR)/5_eco.changes.tcl
puts "ECO $swapped cells swapped on the routed database"
write_stage 5_eco

# The result, extracted again
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
write_spef $::env(PNR_DIR)/5_eco.after.spef
foreach corner {ss ff} {
  read_spef -corner $corner $::env(PNR_DIR)/5_eco.after.spef
}
report_slacks "after the ECO"
set_case_analysis 0 [get_ports scan_en]
report_checks -path_delay max -corner ss -group_path_count 5 -format end -digits 1 > $::env(PNR_DIR)/5_eco.timing.rpt
report_checks -path_delay max -corner ss -digits 1 -fields {fanout cap slew} >> $::env(PNR_DIR)/5_eco.timing.rpt
report_checks -path_delay min -corner ff -group_path_count 5 -format end -digits 1 >> $::env(PNR_DIR)/5_eco.timing.rpt
report_checks -path_delay min -corner ff -digits 1 -fields {fanout cap slew} >> $::env(PNR_DIR)/5_eco.timing.rpt
report_checks -path_delay min -corner ss -group_path_count 5 -format end -digits 1 >> $::env(PNR_DIR)/5_eco.timing.rpt
