set limit_ps 80.0
set platform $::env(FLOW_HOME)/platforms/asap7

proc cannot_run {message} {
  puts "FAIL clock_skew: cannot run: $message"
  exit 1
}

# LIBRARIES
# SS by default, as the limit is read; CHECK_CORNER=FF gives the fast corner's arrivals.
set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "SS"}]
if {$corner ni {SS FF TT}} {
  cannot_run "no corner $corner (SS, FF or TT)"
}
source $platform/liberty_suppressions.tcl
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x256.lef
read_lef $platform/lef/fakeram7_2048x39.lef
foreach vt {RVT LVT SLVT} {
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_2\[12\]*] {
    read_liberty $lib
  }
}
read_liberty $platform/lib/NLDM/fakeram7_256x256.lib
read_liberty $platform/lib/NLDM/fakeram7_2048x39.lib

if {[catch {read_db $::env(CHECK_DB)} message]} {
  cannot_run "cannot read $::env(CHECK_DB): $message"
}
set block [ord::get_db_block]

# CONSTRAINTS AND PARASITICS
# The functional constraints, read as after the tree, so that clocks are propagated.
set clock_tree_built 1
if {[catch {read_sdc $::env(CHECK_SDC)} message]} {
  cannot_run "cannot read $::env(CHECK_SDC): $message"
}
set_propagated_clock [all_clocks]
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
  # The tree is routed on M5 and up, as the clock-tree stage assumes.
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# BUILT TREE
set root_sinks [llength [[[$block findBTerm clk] getNet] getITerms]]
if {$root_sinks > 64} {
  cannot_run "clk drives $root_sinks pins directly, so [file tail $::env(CHECK_DB)] has no clock tree"
}

# LATENCY AT EACH REGISTER
# Late arrival at the corner, with the constraints' derates, of the edge that each flop takes. The
# SRAMs are reported apart.
set macros [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [string map {\\ {}} [$inst getName]] 1
  }
}
set latencies {}
set macro_arrivals {}
foreach {edge selector} {rise -rise_clock fall -fall_clock} {
  foreach pin [all_registers -edge_triggered $selector [get_clocks clk] -clock_pins] {
    set arrival [get_property $pin arrival_max_$edge]
    if {![string is double -strict $arrival]} {
      cannot_run "no arrival at [get_full_name $pin]"
    }
    if {[dict exists $macros [get_full_name [get_cells -of_objects $pin]]]} {
      lappend macro_arrivals $arrival
    } else {
      lappend latencies [list $arrival [get_full_name $pin]]
    }
  }
}
if {[llength $latencies] < 1000} {
  cannot_run "only [llength $latencies] registers on clk in $::env(CHECK_DB)"
}
if {[llength $macro_arrivals] != [dict size $macros]} {
  cannot_run "[llength $macro_arrivals] of [dict size $macros] SRAM clock pins are timed on clk"
}
set latencies [lsort -real -index 0 $latencies]
lassign [lindex $latencies 0] earliest earliest_pin
lassign [lindex $latencies end] latest latest_pin
set sum 0.0
foreach entry $latencies {
  set sum [expr {$sum + [lindex $entry 0]}]
}
set mean [expr {$sum / [llength $latencies]}]
set skew [expr {$latest - $earliest}]

# FIGURE
set macro_arrivals [lsort -real $macro_arrivals]

set detail [format "%.1f ps over %d registers of clk (limit %.0f ps), insertion delay %.1f to %.1f ps, mean %.1f ps, SRAM clock pins %.1f to %.1f ps, at %s, parasitics %s, in %s" \
  $skew [llength $latencies] $limit_ps $earliest $latest $mean [lindex $macro_arrivals 0] [lindex $macro_arrivals end] $corner $parasitics [file tail $::env(CHECK_DB)]]
puts "earliest $earliest_pin [format %.1f $earliest] ps"
puts "latest $latest_pin [format %.1f $latest] ps"
if {$skew > $limit_ps} {
  puts "FAIL clock_skew: $detail"
  exit 1
}
puts "PASS clock_skew: $detail"
