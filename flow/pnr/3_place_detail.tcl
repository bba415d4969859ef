source [file join [file dirname [info script]] platform.tcl]

read_stage 3_place_global
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# CLOCK DOMAINS
# A register's domain is the clock port that its clock pin traces back to, through
# clock gates and buffers.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
proc clock_port {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [expr {[$inst findITerm CLK] ne "NULL" ? "CLK" : "A"}]
    set net [[$inst findITerm $input] getNet]
  }
  return ""
}

# SYNCHRONIZER FIRST STAGES
# A register whose D comes straight from an asynchronous port or from a register of the
# other domain is a synchronizer's first stage. No chain may end on one.
set asynchronous_ports {rst_n cfg_rst_n}
proc port_domain {port} {
  if {$port in $::asynchronous_ports} {
    return asynchronous
  }
  return [expr {[string match cfg_* $port] ? "cfg_clk" : "clk"}]
}
proc source_domain {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return [port_domain [[lindex [$net getBTerms] 0] getName]]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      return [clock_port [[$inst findITerm CLK] getNet]]
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

set flops {}
set first_stages 0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set domain [clock_port [[$inst findITerm CLK] getNet]]
  set source [source_domain [[$inst findITerm D] getNet]]
  set first [expr {$source ne "" && $source ne $domain}]
  incr first_stages $first
  lassign [$inst getLocation] x y
  lappend flops [list $inst $domain $first [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
set domains [lsort -unique [lmap flop $flops {lindex $flop 1}]]
puts "SCAN [llength $flops] scan flops in domains $domains, $first_stages synchronizer first stages"
if {"" in $domains} {
  error "scan flops whose clock reaches no clock port"
}

# CHAIN ORDER
# The flops are cut by x into equal strips, one a chain. In its strip each chain runs south
# along the western half and back north along the eastern half, so that it starts and ends
# at its pins on the north edge. The port clock's flops come first and the core clock's
# after them, so a chain changes domain at most once and ends on a core clock flop: scan_out
# is timed on the core clock, and in functional mode it must not take a port clock register.
proc by_u_path {flops} {
  if {[llength $flops] == 0} {
    return {}
  }
  set xs [lsort -real [lmap flop $flops {lindex $flop 3}]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set west {}
  set east {}
  foreach flop $flops {
    if {[lindex $flop 3] < $middle} {
      lappend west $flop
    } else {
      lappend east $flop
    }
  }
  return [concat [lsort -real -decreasing -index 4 $west] [lsort -real -increasing -index 4 $east]]
}

set sorted [lsort -real -index 3 $flops]
set total [llength $sorted]
set chains {}
for {set i 0} {$i < $scan_chains} {incr i} {
  set first [expr {$i * $total / $scan_chains}]
  set last [expr {($i + 1) * $total / $scan_chains - 1}]
  set strip [lrange $sorted $first $last]
  set order {}
  foreach domain [lsort -increasing $domains] {
    lappend order {*}[by_u_path [lsearch -all -inline -index 1 $strip $domain]]
  }
  # keep a synchronizer's first stage off the chain's end
  set end [expr {[llength $order] - 1}]
  while {$end > 0 && [lindex $order $end 2]} {
    set order [lreplace $order $end-1 $end [lindex $order $end] [lindex $order $end-1]]
    incr end -1
  }
  lappend chains $order
}

# STITCHING
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

set lockups 0
set report [open $::env(PNR_DIR)/scan_chains.txt w]
for {set i 0} {$i < $scan_chains} {incr i} {
  set order [lindex $chains $i]

  # Each scan input gets a port buffer, as the other inputs got one before placement.
  set port [$block findBTerm "scan_in\[$i\]"]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$i\]"]
    $port connect $net
  }
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] "scan_in_buffer_$i"]
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block "scan_in_buffer_${i}_y"]
  [$buffer findITerm Y] connect $net
  set pin [[lindex [$port getBPins] 0] getBBox]
  $buffer setLocation [$pin xMin] [expr {[$pin yMin] - 2 * round($core_margin * $dbu)}]
  $buffer setPlacementStatus PLACED
  set previous ""
  set position 0
  foreach flop $order {
    lassign $flop inst domain
    if {$previous ne "" && [lindex $previous 1] ne $domain} {
      # Lockup latch on the launching clock, open while it is low, so the capture in the
      # other domain sees the bit half a cycle later.
      set launch [lindex $previous 0]
      set latch [odb::dbInst_create $block [$db findMaster $lockup_master] "scan_lockup_$i"]
      [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
      [$latch findITerm D] connect $net
      set net [odb::dbNet_create $block "scan_lockup_${i}_q"]
      [$latch findITerm Q] connect $net
      lassign [$launch getLocation] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      incr lockups
      puts $report "$i lockup [$latch getName] [lindex $previous 1] $domain"
    }
    [$inst findITerm SI] connect $net
    puts $report "$i $position [$inst getName] $domain"
    set net [output_net $inst]
    set previous $flop
    incr position
  }
  # The chain's last flop takes over the port buffer from the tie cell that the RTL left.
  set port [$block findBTerm "scan_out\[$i\]"]
  set driver [driver_of [$port getNet]]
  if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    set tie [$input getNet]
    $input disconnect
    $input connect $net
  } else {
    # The port had no buffer, since a tie cell drove it: the chain gets one of its own.
    set tie [$port getNet]
    $port disconnect
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$i"]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "scan_out_buffer_${i}_y"]
    [$buffer findITerm Y] connect $net
    $port connect $net
    set pin [[lindex [$port getBPins] 0] getBBox]
    $buffer setLocation [$pin xMin] [expr {[$pin yMin] - 2 * round($core_margin * $dbu)}]
    $buffer setPlacementStatus PLACED
  }
  if {$tie ne "NULL" && [llength [$tie getBTerms]] == 0 && [llength [$tie getITerms]] == 1} {
    odb::dbInst_destroy [[driver_of $tie] getInst]
    odb::dbNet_destroy $tie
  } elseif {$tie ne "NULL" && [$tie getName] eq "scan_out\[$i\]"} {
    # Synthesis shares the tie-low net with other constant inputs. Renamed, it no longer
    # joins the port in a written netlist.
    $tie rename "scan_out_tie_$i"
  }
  puts "SCAN chain $i: [llength $order] flops"
}
close $report
puts "SCAN $scan_chains chains, $lockups lockup latches"
global_connect

# REPAIR AND LEGALIZE
# Lockup latches stay DLLx1 through repair. They are released afterwards, because the
# tree builder must reconnect their clock pins.
set lockup_latches [get_cells -quiet scan_lockup_*]
set_dont_touch $lockup_latches
estimate_parasitics -placement
repair_design -slew_margin 20
detailed_placement

# SETUP REPAIR
# Repaired in functional mode with scan_en low, and with a margin for the tree. Most of the
# gain is threshold swaps on the write side's lane round trip and the minimum search.
estimate_parasitics -placement
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 30 -max_passes 5
unset_case_analysis [get_ports scan_en]
unset_dont_touch $lockup_latches
detailed_placement
optimize_mirroring
check_placement -verbose

# Read in functional mode, with scan_en low: scan_en is timed in neither mode of sign-off
# (held low in func, high in shift), and free it reads as the worst path by 1.8 ns.
estimate_parasitics -placement
set_case_analysis 0 [get_ports scan_en]
report_checks -path_delay max -corner ss -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 \
  > $::env(PNR_DIR)/3_place_detail.timing.rpt
puts [format "TIMING after detailed placement at SS: WNS %.1f ps, TNS %.1f ps" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
unset_case_analysis [get_ports scan_en]

write_stage 3_place_detail
