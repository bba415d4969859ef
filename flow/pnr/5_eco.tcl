source [file join [file dirname [info script]] platform.tcl]

read_stage 5_route 1
set block [ord::get_db_block]

# extract_parasitics drops the router's patches (minimum-area and enclosure fills), so a
# database is never written after it: an unchanged block is copied as routed.
proc copy_routed {} {
  set copy $::env(PNR_DIR)/5_eco.odb
  file copy -force $::env(PNR_DIR)/5_route.odb $copy
  # the copy keeps the routed file's time, and make must see it as new
  file mtime $copy [clock seconds]
}

# EXTRACTED PARASITICS
proc read_extracted {name} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  set spef $::env(PNR_DIR)/$name.spef
  write_spef $spef
  foreach corner {ss ff} {
    read_spef -corner $corner $spef
  }
}
define_process_corner -ext_model_index 0 X
read_extracted 5_eco.before
report_slacks "after detailed route"

# An ECO mends the last few violations. A larger miss goes back to placement or the RTL,
# because the cells that repair would add cannot be placed and routed without moving others.
set_case_analysis 0 [get_ports scan_en]
set setup_wns [expr {[sta::worst_slack_cmd max] * 1e12}]
unset_case_analysis [get_ports scan_en]
set hold_wns [expr {[sta::worst_slack_cmd min] * 1e12}]
set eco_limit [expr {[info exists ::env(ECO_LIMIT)] ? $::env(ECO_LIMIT) : -50.0}]
if {$setup_wns >= 0 && $hold_wns >= 0} {
  puts "ECO none needed"
  copy_routed
  exit
}
if {$setup_wns < $eco_limit || $hold_wns < $eco_limit} {
  puts [format "ECO skipped: setup WNS %.1f ps, hold WNS %.1f ps, beyond the %.0f ps an ECO mends" \
    $setup_wns $hold_wns $eco_limit]
  copy_routed
  exit
}

# REPAIR
# Buffer removal, pin swaps and gate cloning change the loads of nets that keep their cells,
# so they are left out and every net of a new or changed cell is routed again.
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
# The resizer cannot build its trees from guides read back with the database (RSZ-0074), so it
# sizes on placement estimates; the routed result is extracted again at the end.
estimate_parasitics -placement
set lockup_latches [get_cells -quiet scan_lockup_*]
set_dont_touch $lockup_latches
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 5 -max_passes 5 -skip_buffer_removal -skip_pin_swap -skip_gate_cloning
unset_case_analysis [get_ports scan_en]
unset_dont_use {HB1xp67* HB2xp67* HB3xp67* HB4xp67*}
# As at the earlier stages, a hold buffer may not take setup slack.
repair_timing -hold -hold_margin 5 -setup_margin 0 -skip_buffer_removal -skip_pin_swap -skip_gate_cloning
set_dont_use $dont_use_cells
unset_dont_touch $lockup_latches

set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "ECO [llength $changed] new or resized cells"

# PLACEMENT OF THE CHANGED CELLS
# Unchanged cells are locked, so only new and resized cells move.
detailed_placement
check_placement -verbose
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# ROUTING OF THEIR NETS
set nets [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO [dict size $nets] nets routed again"
global_route -end_incremental
detailed_route -output_drc $::env(PNR_DIR)/5_eco.drc.rpt -verbose 1

write_stage 5_eco
read_extracted 5_eco.after
report_slacks "after the ECO"

