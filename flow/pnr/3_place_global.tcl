source [file join [file dirname [info script]] platform.tcl]

# A constraint that matches nothing stops the flow here.
utl::teeStringBegin
read_stage 3_scan
set sdc_log [utl::teeStringEnd]
set unmatched [regexp -all -line {^\[WARNING STA-[0-9]+\].*not found} $sdc_log]
set block [ord::get_db_block]

# CONSTRAINTS AND SUPPLIES
# Scan inputs are open until the chains are stitched, so they are not counted here.
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints
set unconstrained 0
foreach line [split [utl::teeStringEnd] \n] {
  if {[regexp {^\s+\S+$} $line] && ![string match */SI [string trim $line]]} {
    incr unconstrained
  }
}
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
puts "CHECK constraints matching nothing $unmatched, unconstrained endpoints $unconstrained, unconnected supply pins [llength $unconnected]"
if {$unmatched > 0 || $unconstrained > 0 || [llength $unconnected] > 0} {
  error "constraints matching nothing, unconstrained endpoints or unconnected supply pins: [lrange $unconnected 0 9]"
}

# GLOBAL PLACEMENT
# Synthesis buffers are removed so that the timing-driven repair rebuilds the buffer trees
# from the placement, which is much faster than reworking them. Every port then gets a
# buffer of its own.
set start [clock seconds]
remove_buffers
buffer_ports
# Placement is timed in functional mode, with scan_en held low as the functional constraints
# hold it. Left free, scan_en's budget on the core clock made its unbuffered net the worst
# path to 14,895 endpoints (WNS -278.7 ps), and the placer's timing weights went to it.
set_case_analysis 0 [get_ports scan_en]
global_placement -timing_driven -routability_driven -density $place_density
set runtime [expr {[clock seconds] - $start}]
puts "RUNTIME global placement $runtime s on $::env(THREADS) threads"

# TIMING AT SS
estimate_parasitics -placement
set report $::env(PNR_DIR)/3_place_global.timing.rpt
report_checks -path_delay max -corner ss -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 > $report
report_tns -digits 1 >> $report
puts [format "TIMING after global placement at SS: WNS %.1f ps, TNS %.1f ps, %d setup endpoints failing" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] [sta::endpoint_violation_count max]]

write_stage 3_place_global
