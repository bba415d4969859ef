source [file join [file dirname [info script]] platform.tcl]

read_stage 4_repair 1
set block [ord::get_db_block]
set_wire_rc -clock -layer M5

# GLOBAL ROUTE
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M2 0.5
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $::env(PNR_DIR)/5_route_global.congestion.rpt

estimate_parasitics -global_routing
report_clock_arrivals clk
report_slacks "after global route"

# REPAIR ON ROUTED PARASITICS
# The changed nets are routed again incrementally.
global_route -start_incremental
set lockup_latches [get_cells -quiet scan_lockup_*]
set_dont_touch $lockup_latches
# The extraction read the slew of f7's worst nets 1.36 times this estimate (long nets of 30 to
# 96 sinks, mostly in wire resistance), so the margin leaves the 0.32 ns limit that much room.
set slew_margin 30
repair_design -slew_margin $slew_margin -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 10 -max_passes 5
unset_case_analysis [get_ports scan_en]
# The lockup latches are released for hold repair, which must buffer the hop into them.
unset_dont_touch $lockup_latches
unset_dont_use {HB1xp67* HB2xp67* HB3xp67* HB4xp67*}
# A hold buffer on the net of an input port's own buffer delays the port's whole fan-out: one
# HB4 there took 180 ps of setup from the registers behind hd_ready. Those nets are held, so
# that hold is mended at the registers.
set port_nets {}
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {[$port getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] eq "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set buffer [$iterm getInst]
    if {[string match BUF* [[$buffer getMaster] getName]]} {
      lappend port_nets [sta::find_net [[[$buffer findITerm Y] getNet] getName]]
    }
  }
}
set_dont_touch $port_nets
# scan_en is held at a constant in both modes of sign-off, so no path that starts at it is
# timed there, and hold buffers on its net only load it: its paths are left out here.
set_false_path -from [get_ports scan_en]
# Hold at FF lost 20 ps from here to the extracted database in f2, which the ECO stage mends.
repair_timing -hold -hold_margin 15 -setup_margin 5
unset_dont_touch $port_nets
# The functional constraints drop the scan input ports, which shift mode times against the
# core clock's mean arrival: s07 on f7 read the hop from scan_in[2] to its chain's first flop
# 20 ps short of hold at SS. Those hops are timed here too, with the same input delay.
unset_path_exceptions -from [get_ports {scan_in[*]}]
puts "REPAIR [repair_scan_hold 15 -global_routing] delay cells on scan inputs"
# The hop from a scan input port to its chain's first flop lost 22 ps from here to sign-off's
# extraction in f12 (shift mode at FF, scan_in[2]: -7.2 ps, its capture clock behind a shared
# delay stage), and the ECO stage times functional mode only, where these ports are false
# paths: those hops get a margin of their own. Setup has 40% of the shift period there.
puts "REPAIR [repair_scan_hold 40 -global_routing [get_ports {scan_in[*]}]] delay cells behind the scan input ports"
set_false_path -from [get_ports {scan_in[*]}]
set_dont_use $dont_use_cells
# Hold buffers load nets that the slew repair above had already judged: slew is repaired again.
set_dont_touch $lockup_latches
repair_design -slew_margin $slew_margin -cap_margin 10
unset_dont_touch $lockup_latches
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(PNR_DIR)/5_route_global.incremental.rpt

estimate_parasitics -global_routing
report_clock_arrivals clk
report_slacks "after global route repair"

write_stage 5_route_global
