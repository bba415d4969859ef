source [file join [file dirname [info script]] platform.tcl]

# The constraints are read in a session of their own after the tree: read again in the
# session that built the tree, they crash OpenSTA.
read_stage 4_cts 1
set_wire_rc -clock -layer M5

estimate_parasitics -placement
report_slacks "after the tree"

# SLEW
# The tree moved the flops' clock pins and added loads on the gates' enables, so slew and
# capacitance are repaired again, with a margin that the routed parasitics can use up.
set lockup_latches [get_cells -quiet scan_lockup_*]
set_dont_touch $lockup_latches
repair_design -slew_margin 20 -cap_margin 10

# SETUP
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 20 -max_passes 5
unset_case_analysis [get_ports scan_en]

# HOLD
# Hold repair may use the HB delay cells, which the platform's dont-use list bars. Hold is
# repaired with scan_en free, so the paths from each flop into the next one's scan input are
# covered too, and at both corners at once. A hold buffer may not take setup slack. A margin
# of 20 ps here took 14,296 buffers, against 3,168 at 10 ps, and global route adds its own.
# The lockup latches are released for hold repair, which must buffer the hop into them.
# scan_en is held at a constant in both modes of sign-off, so no path that starts at it is
# timed there, and hold buffers on its net only load it: its paths are left out here.
set_false_path -from [get_ports scan_en]
unset_dont_touch $lockup_latches
unset_dont_use {HB1xp67* HB2xp67* HB3xp67* HB4xp67*}
repair_timing -hold -hold_margin 12 -setup_margin 10
set_dont_use $dont_use_cells
# Hold buffers load nets that the slew repair above had already judged: slew is repaired again.
set_dont_touch $lockup_latches
repair_design -slew_margin 20 -cap_margin 10
unset_dont_touch $lockup_latches
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew -digits 1 > $::env(PNR_DIR)/4_repair.skew.rpt
set_case_analysis 0 [get_ports scan_en]
report_checks -path_delay max -corner ss -group_path_count 10 -sort_by_slack -digits 1 > $::env(PNR_DIR)/4_repair.timing.rpt
unset_case_analysis [get_ports scan_en]
report_checks -path_delay min -corner ff -group_path_count 10 -sort_by_slack -digits 1 >> $::env(PNR_DIR)/4_repair.timing.rpt
report_clock_arrivals clk
report_slacks "after repair"

write_stage 4_repair
