set limit_pct 15.0
set annotated_floor_pct 90.0
set platform $::env(FLOW_HOME)/platforms/asap7

proc cannot_run {message} {
  puts "FAIL idle_power: cannot run: $message"
  exit 1
}

# LIBRARIES AT TT
source $platform/liberty_suppressions.tcl
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x256.lef
read_lef $platform/lef/fakeram7_2048x39.lef
foreach vt {RVT LVT SLVT} {
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_TT_nldm_2\[12\]*] {
    read_liberty $lib
  }
}
read_liberty $platform/lib/NLDM/fakeram7_256x256.lib
read_liberty $platform/lib/NLDM/fakeram7_2048x39.lib

if {[catch {read_db $::env(POWER_DB)} message]} {
  cannot_run "cannot read $::env(POWER_DB): $message"
}
set block [ord::get_db_block]

# DRIVERS, LOADS AND PARASITICS
# The functional constraints give drivers, loads and scan_en. Their clocks are removed, because
# OpenSTA would run every clock pin at the clock's rate, gated or not, and the activity of
# each pin must come from the simulation.
if {[catch {read_sdc $::env(POWER_SDC)} message]} {
  cannot_run "cannot read $::env(POWER_SDC): $message"
}
delete_clock [all_clocks]
source $platform/setRC.tcl

set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  # The extraction reaches the timer only through a SPEF: without read_spef the nets carry
  # their pin loads alone, which read the insertion delay about 130 ps short at SS.
  set spef [file tempfile spef_path .spef]
  close $spef
  write_spef $spef_path
  if {[catch {read_spef $spef_path} message]} {
    cannot_run "cannot read the extracted parasitics: $message"
  }
  file delete $spef_path
  set parasitics "extracted"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# CLOCK NETWORK
# The clock gates, their copies, the tree buffers and the delay stages, each with the
# switching of the clock net it drives. The clock pins' own power stays with the registers.
set clock_cells {}
foreach inst [get_cells *] {
  set db_inst [sta::sta_to_db_inst $inst]
  set output [$db_inst getFirstOutput]
  if {[string match ICG* [[$db_inst getMaster] getName]]
      || ($output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK")} {
    lappend clock_cells $inst
  }
}
if {[llength $clock_cells] == 0} {
  cannot_run "no clock gate or clock buffer found"
}
proc clock_power {} {
  set total 0.0
  foreach inst $::clock_cells {
    set total [expr {$total + [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]}]
  }
  return $total
}

# POWER OF ONE WINDOW
# Each line of an activity file names a pin and its transitions a second. Toggle coverage
# gives no time spent high, so every pin is taken as high half the time. Standard-cell power
# is the total without the macro and pad groups.
proc window_power {name path} {
  if {[catch {open $path} file]} {
    cannot_run "cannot read the $name activity: $file"
  }
  set rates [dict create]
  while {[gets $file line] >= 0} {
    if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
      cannot_run "$path has an unreadable line: $line"
    }
    dict set rates {*}$line
  }
  close $file
  set pins 0
  set annotated 0
  foreach pin [get_pins -hierarchical *] {
    incr pins
    set pin_name [get_full_name $pin]
    if {[dict exists $rates $pin_name]} {
      sta::set_power_pin_activity $pin [dict get $rates $pin_name] 0.5
      incr annotated
    }
  }
  set result [sta::design_power [sta::cmd_scene]]
  set total [lindex $result 3]
  set macro [lindex $result 19]
  set pad [lindex $result 23]
  set cells [expr {$total - $macro - $pad}]
  set share [expr {$pins ? 100.0 * $annotated / $pins : 0.0}]
  puts [format "POWER %s: standard cells %.3f mW, macros %.3f mW, %d of %d pins annotated (%.1f%%)" \
    $name [expr {$cells * 1e3}] [expr {$macro * 1e3}] $annotated $pins $share]
  if {$share < $::annotated_floor_pct} {
    cannot_run [format "only %.1f%% of the pins have activity from the %s window" $share $name]
  }
  set clock [clock_power]
  puts [format "POWER %s: clock network %.3f mW in %d cells, %.1f%% of the standard cells" \
    $name [expr {$clock * 1e3}] [llength $::clock_cells] [expr {$cells > 0 ? 100.0 * $clock / $cells : 0.0}]]
  return $cells
}

set load [window_power "full load" $::env(POWER_LOAD_ACTIVITY)]
set idle [window_power "idle" $::env(POWER_IDLE_ACTIVITY)]
if {$load <= 0} {
  cannot_run "full-load power is not above zero"
}
set ratio [expr {100.0 * $idle / $load}]
set detail [format "idle standard-cell power %.3f mW is %.1f%% of %.3f mW at full load on four groups (limit %.0f%%), TT, parasitics %s, in %s" \
  [expr {$idle * 1e3}] $ratio [expr {$load * 1e3}] $limit_pct $parasitics [file tail $::env(POWER_DB)]]
if {$ratio > $limit_pct} {
  puts "FAIL idle_power: $detail"
  exit 1
}
puts "PASS idle_power: $detail"
