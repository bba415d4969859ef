source [file join [file dirname [info script]] platform.tcl]

read_stage 3_place_detail
set block [ord::get_db_block]
set db [ord::get_db]

# The platform estimates clock wires at 51 ohm/um, while the tree is routed on M5 and up.
set_wire_rc -clock -layer M5

proc sinks_of {net} {
  set result {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend result $iterm
    }
  }
  return $result
}

# CLOCK GATE CLONES
# The run gate clocks the whole decode datapath, about 7,900 registers over the full die.
# Built as one gated tree, its branch sits a full tree depth behind the free registers. It
# is cloned instead, one copy for each cluster of at most 16 registers within 30 um (x plus
# y) at the cluster's centre, so that every gate is a leaf-level sink of the one tree. Every
# other gate is cloned the same way. The Q FIFO's octet gates, 72 registers each spread
# along the lanes, gave their registers up to 335 ps of clock slew as single gates.
# Each gate and copy drives its registers itself, with the ICGx5 drive, and the tree below
# the gates is not built: in run f5 the builder put three to five buffers below 998 of the
# 1,706 gates (3,030 of its 3,906 buffers; 1,210 um2 of BUFx12 in all), the gates and tree
# buffers sat most in the bins of 2.16 um filled to 90% and more, and detailed routing
# ended its first pass with 50,665 markers. Clusters of 32 left
# 10,086 clock pins over 60 ps at SS with ICGx5 drivers; 16 within 30 um left 20 (run q3).
set clone_size 16
set clone_span [expr {30 * [$block getDbUnitsPerMicron]}]   ;# widest cluster, in x plus y
proc split_by_location {iterms} {
  set points {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend points [list $iterm $x $y]
  }
  set xs [lsort -integer [lmap point $points {lindex $point 1}]]
  set ys [lsort -integer [lmap point $points {lindex $point 2}]]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {[llength $iterms] < 2 || ([llength $iterms] <= $::clone_size && $width + $height <= $::clone_span)} {
    return [list $iterms]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lmap point [lsort -integer -index $index $points] {lindex $point 0}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_location [lrange $sorted 0 $half-1]] \
    [split_by_location [lrange $sorted $half end]]]
}

# The engine gate stops the branch of every unit that works only on a transport block, so it
# stays one cell at the root and gets a tree of its own below it.
set engine_gate [$block findInst u_engine_gate.u_icg]
if {$engine_gate eq "NULL"} {
  error "CTS: engine gate u_engine_gate.u_icg not found"
}

set clones 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]] || $gate eq $engine_gate} {
    continue
  }
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks [sinks_of $gated_net]
  set clusters [split_by_location $sinks]
  for {set i 1} {$i < [llength $clusters]} {incr i} {
    set name "[$gate getName]_clone_$i"
    set clone [odb::dbInst_create $block [$gate getMaster] $name]
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "[$gated_net getName]_clone_$i"]
    $net setSigType CLOCK
    [$clone findITerm GCLK] connect $net
    set x 0
    set y 0
    foreach iterm [lindex $clusters $i] {
      lassign [$iterm getAvgXY] found sink_x sink_y
      incr x $sink_x
      incr y $sink_y
      $iterm disconnect
      $iterm connect $net
    }
    set count [llength [lindex $clusters $i]]
    $clone setLocation [expr {$x / $count}] [expr {$y / $count}]
    $clone setPlacementStatus PLACED
    incr clones
  }
  set x 0
  set y 0
  foreach iterm [lindex $clusters 0] {
    lassign [$iterm getAvgXY] found sink_x sink_y
    incr x $sink_x
    incr y $sink_y
  }
  set count [llength [lindex $clusters 0]]
  $gate setLocation [expr {$x / $count}] [expr {$y / $count}]
  puts "CTS [$gate getName]: [llength $sinks] sinks in [llength $clusters] clusters"
}
puts "CTS $clones clock gate clones"
set gate_master [$db findMaster ICGx5_ASAP7_75t_R]
foreach gate [$block getInsts] {
  if {[string match ICG* [[$gate getMaster] getName]]} {
    $gate swapMaster $gate_master
  }
}
global_connect

# SYNCHRONIZERS
# Placement pulled the core reset synchronizer's first stage 160 um away from its second,
# toward the rst_n pin on the north edge. Alone there, the tree gave it a leaf of its own
# behind one buffer 110 um away, at a clock slew of 78.9 ps at TT (limit 60 ps, f8). Each
# synchronizer's first stage goes beside its second, where that stage's leaf is, and the
# long input net is buffered by the repair below. The legalization after the tree places it.
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match {*.stage1$_DFF_P_} $name]} {
    continue
  }
  set second [$block findInst [string map {.stage1$ .stage2$} $name]]
  if {$second eq "NULL"} {
    error "CTS: no second stage beside $name"
  }
  lassign [$inst getLocation] x1 y1
  lassign [$second getLocation] x2 y2
  set distance [expr {double(abs($x1 - $x2) + abs($y1 - $y2)) / $dbu}]
  if {$distance > 10.0} {
    $inst setLocation $x2 $y2
    $inst setPlacementStatus PLACED
    puts [format "CTS %s: moved %.1f um to its second stage" $name $distance]
  }
}

# The enable now reaches every copy, so its net is buffered again before the tree.
estimate_parasitics -placement
repair_design


# ROOT
# The pin feeds two trunks: the engine gate, and a buffer for the units that run while idle
# (register port, descriptor intake, sequence, stream ports, shift table). The tree builder
# moves each trunk's driver to the root of its tree, near the middle of its sinks.
set clock_net [$block findNet clk]
set engine_net [[$engine_gate findITerm GCLK] getNet]
# Synthesis named the gated net after one of its loads, with escaped brackets that -clk_nets
# does not take.
if {[$block findNet engine_clk] ne "NULL"} {
  error "CTS: a net engine_clk exists already"
}
$engine_net rename engine_clk
set free_net [odb::dbNet_create $block clk_free]
$free_net setSigType CLOCK
set free_root [odb::dbInst_create $block [$db findMaster BUFx12_ASAP7_75t_L] clock_free_root]
foreach iterm [sinks_of $clock_net] {
  if {[$iterm getInst] ne $engine_gate} {
    $iterm disconnect
    $iterm connect $free_net
  }
}
[$free_root findITerm A] connect $clock_net
[$free_root findITerm Y] connect $free_net
$free_root setLocation {*}[$engine_gate getLocation]
$free_root setPlacementStatus PLACED
puts "CTS root: [llength [sinks_of $engine_net]] sinks behind the engine gate, [llength [sinks_of $free_net]] on the free trunk"

# The gate's enable is launched at the end of the tree and must reach the gate, ahead of the
# tree, in the same cycle: 711 ps from the reset synchronizer and the sequence 100 um away
# missed by 459 ps at the tree (f8). Its own register, with any buffer or inverter between,
# goes to the middle of the gate's sinks, where the builder will put the gate.
set xs {}
set ys {}
foreach iterm [sinks_of $engine_net] {
  lassign [$iterm getAvgXY] found x y
  lappend xs $x
  lappend ys $y
}
set xs [lsort -integer $xs]
set ys [lsort -integer $ys]
set middle_x [expr {([lindex $xs 0] + [lindex $xs end]) / 2}]
set middle_y [expr {([lindex $ys 0] + [lindex $ys end]) / 2}]
set enable_net [[$engine_gate findITerm ENA] getNet]
set moved {}
while 1 {
  set driver [$enable_net getFirstOutput]
  if {$driver eq "NULL"} {
    error "CTS: the engine gate's enable has no driver"
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  $inst setLocation $middle_x $middle_y
  $inst setPlacementStatus PLACED
  lappend moved "[$inst getName] ($master)"
  if {[string match SDF* $master]} {
    break
  }
  if {!([string match BUF* $master] || [string match INV* $master])} {
    error "CTS: the engine gate's enable comes through [$inst getName] ($master), not from its register"
  }
  set enable_net [[$inst findITerm A] getNet]
}
puts "CTS engine gate enable: [join $moved {, }] moved to the middle of the gate's sinks"
global_connect

# COINCIDENT SINKS
# The tree builder leaves one of two clock sinks at the same point without a clock net: in
# f15 the reset synchronizer's first stage, moved onto its second, and a gate clone placed on
# its single sink. Each such instance moves up one row per sink already at its point, and
# the legalization after the tree places it.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set taken [dict create]
set nudged 0
foreach inst [$block getInsts] {
  if {[$inst findITerm CLK] eq "NULL" || [$inst isBlock]} {
    continue
  }
  set point [$inst getLocation]
  if {[dict exists $taken $point]} {
    set count [dict get $taken $point]
    lassign $point x y
    $inst setLocation $x [expr {$y + $count * $row_height}]
    $inst setPlacementStatus PLACED
    dict set taken $point [expr {$count + 1}]
    incr nudged
  } else {
    dict set taken $point 1
  }
}
puts "CTS $nudged clock sinks moved off a point that another sink holds"

# TREE
# LVT buffers throughout, BUFx12 at the root. The tree is built on the three trunks only
# (-clk_nets), so that the gates' own nets get no tree. The gates and the SRAM clock pins go
# on the builder's separate tree for sinks with insertion delay, and the latency balancer pads
# each of its branches to the register tree. Its leaf clusters are held to 8 sinks within
# 30 um: unbounded, one BUFx8 leaf drove two SRAM clock pins at the north edge and two gates
# 90 um south of them at a slew of 348 ps (run q). The registers' leaf clusters are held to
# 30 um too: left to the builder, one BUFx8 leaf of f10 drove a register 44 um away, which read
# 90 ps after the median at global route (skew 112.7 ps); held, the same placement read 54.9 ps (t11).
# The builder's dummy loads are left out. The stages below balance the leaves, and in t12
# the loads took 51.2 um2 and raised the leaf target by 8 ps.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_max_diameter 30 -clk_nets {clk_free engine_clk cfg_clk} \
  -macro_clustering_size 8 -macro_clustering_max_diameter 30 \
  -repair_clock_nets -dont_use_dummy_load

set unclocked {}
foreach inst [$block getInsts] {
  set pin [$inst findITerm CLK]
  if {$pin ne "NULL" && [$pin getNet] eq "NULL"} {
    lappend unclocked [$inst getName]
  }
}
if {[llength $unclocked] > 0} {
  error "CTS: [llength $unclocked] clock pins left without a net by the tree builder: [lrange $unclocked 0 4]"
}

detailed_placement

# LEAF BALANCING
# The builder balances the gated branches only coarsely: after it, the mean arrival of the
# leaf nets spread over 180 ps, with the Q FIFO octets and the lane groups, which sit behind
# two gates, at the late end. Every leaf net whose sinks are all registers, SRAM clock pins
# or dummy loads needs BUFx2 stages ahead of its driver until its mean arrival is within one
# stage of the 98th percentile. A register or SRAM on a net that also feeds the tree needs
# its stages ahead of its own clock pin. Three rounds, each from fresh arrivals, approach
# the target from below.
# Stages that every leaf below a tree cell needs are placed once, ahead of that cell, and
# only the rest further down. Placed leaf by leaf, f11 had 6,265 stages in 2,418 chains,
# most of them shared by every leaf of their branch.
set_propagated_clock [all_clocks]
set delay_master [$db findMaster BUFx2_ASAP7_75t_L]
set delay_step 22.0                      ;# ps, one stage at SS with its small load
set macro_driver [$db findMaster BUFx12_ASAP7_75t_L]
set leaf_target ""
set delay_count 0

proc leaf_arrivals {} {
  set sums [dict create]
  set counts [dict create]
  set pins {}
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    set arrival [get_property $pin arrival_max_rise]
    lappend pins [list $iterm $arrival]
    if {![dict exists $sums $net]} {
      dict set sums $net 0.0
    }
    dict set sums $net [expr {[dict get $sums $net] + $arrival}]
    dict incr counts $net
  }
  set nets {}
  dict for {net sum} $sums {
    lappend nets [list $net [expr {$sum / [dict get $counts $net]}]]
  }
  return [list $nets $pins]
}
proc delay_stages {upstream stages x y {master ""}} {
  if {$master eq ""} {
    set master $::delay_master
  }
  for {set i 0} {$i < $stages} {incr i} {
    set buffer [odb::dbInst_create $::block $master "clock_delay_$::delay_count"]
    set net [odb::dbNet_create $::block "clock_delay_${::delay_count}_y"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $upstream
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set upstream $net
    incr ::delay_count
  }
  return $upstream
}
proc leaf_only {net} {
  foreach iterm [sinks_of $net] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set output [$inst getFirstOutput]
    if {!([string match SDF* $master] || [string match DLL* $master] || [$inst isBlock]
          || $output eq "NULL" || [$output getNet] eq "NULL")} {
      return 0
    }
  }
  return 1
}

# TRUNK BALANCING
# The two trunks are built apart, so the earlier one gets BUFx2 stages at the root until the
# mean arrivals of the registers behind each are within one stage. Two rounds.
proc trunk_of {net} {
  global trunk_cache
  if {[info exists trunk_cache($net)]} {
    return $trunk_cache($net)
  }
  set result none
  if {$net eq $::engine_net} {
    set result engine
  } elseif {$net eq $::clock_net || $net eq $::free_net} {
    set result free
  } elseif {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    if {$input ne "NULL" && [$input getNet] ne "NULL"} {
      set result [trunk_of [$input getNet]]
    }
  }
  set trunk_cache($net) $result
  return $result
}

for {set round 0} {$round < 2} {incr round} {
  estimate_parasitics -placement
  array unset trunk_cache
  set trunk_sum(engine) 0.0
  set trunk_sum(free) 0.0
  set trunk_count(engine) 0
  set trunk_count(free) 0
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set trunk [trunk_of [[sta::sta_to_db_pin $pin] getNet]]
    if {$trunk eq "none"} {
      set chain {}
      set net [[sta::sta_to_db_pin $pin] getNet]
      for {set step 0} {$step < 12 && $net ne "NULL"} {incr step} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
          lappend chain "[$net getName] (no driver)"
          break
        }
        set inst [$driver getInst]
        lappend chain "[$net getName] <- [$inst getName] ([[$inst getMaster] getName])"
        set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
        set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
      }
      error "CTS: [get_full_name $pin] is on neither trunk: [join $chain {, }]"
    }
    set trunk_sum($trunk) [expr {$trunk_sum($trunk) + [get_property $pin arrival_max_rise]}]
    incr trunk_count($trunk)
  }
  set engine_mean [expr {$trunk_sum(engine) / $trunk_count(engine)}]
  set free_mean [expr {$trunk_sum(free) / $trunk_count(free)}]
  puts [format "CTS trunks: %d registers behind the engine gate at %.1f ps, %d on the free trunk at %.1f ps" \
    $trunk_count(engine) $engine_mean $trunk_count(free) $free_mean]
  set stages [expr {int(abs($engine_mean - $free_mean) / $delay_step)}]
  if {$stages < 1} {
    break
  }
  # The builder may have cloned the free trunk's buffer, so every copy on the same net moves.
  if {$engine_mean > $free_mean} {
    set upstream [[$free_root findITerm A] getNet]
    set inputs {}
    foreach iterm [sinks_of $upstream] {
      if {[string match *clock_free_root [[$iterm getInst] getName]]} {
        lappend inputs $iterm
      }
    }
  } else {
    set upstream [[$engine_gate findITerm CLK] getNet]
    set inputs [list [$engine_gate findITerm CLK]]
  }
  set stages_out [delay_stages $upstream $stages {*}[[[lindex $inputs 0] getInst] getLocation]]
  foreach input $inputs {
    $input disconnect
    $input connect $stages_out
  }
  puts "CTS trunks: $stages stages ahead of [llength $inputs] trunk drivers"
}

proc tree_input {inst} {
  return [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
}
# The input pin of the tree cell that drives the net of a pin, or "" at the clock port
proc parent_pin {iterm} {
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  set input [tree_input [$driver getInst]]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    return ""
  }
  return $input
}
proc stages_for {arrival} {
  set stages [expr {int(($::leaf_target - $arrival) / $::delay_step)}]
  return [expr {$stages < 1 ? 0 : $stages}]
}

for {set round 0} {$round < 3} {incr round} {
  estimate_parasitics -placement
  lassign [leaf_arrivals] nets pins
  if {$leaf_target eq ""} {
    set means [lsort -real [lmap leaf $nets {lindex $leaf 1}]]
    set leaf_target [lindex $means [expr {int([llength $means] * 0.98)}]]
  }

  # Stages each leaf needs
  set need [dict create]
  set mixed [dict create]
  foreach leaf $nets {
    lassign $leaf net mean
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    if {![leaf_only $net]} {
      dict set mixed $net 1
      continue
    }
    dict set need [tree_input [$driver getInst]] [stages_for $mean]
  }
  set register_pins [dict create]
  foreach entry $pins {
    lassign $entry iterm arrival
    if {[dict exists $mixed [$iterm getNet]]} {
      dict set need $iterm [stages_for $arrival]
      dict set register_pins $iterm 1
    }
  }

  # Fewest stages needed below each tree cell
  set shared [dict create]
  set parents [dict create]
  dict for {pin stages} $need {
    dict set shared $pin $stages
    set child $pin
    while {[set parent [parent_pin $child]] ne ""} {
      dict set parents $child $parent
      if {[dict exists $shared $parent] && [dict get $shared $parent] <= $stages} {
        break
      }
      dict set shared $parent $stages
      set child $parent
    }
  }

  set placed 0
  set sites 0
  dict for {pin stages} $shared {
    if {[dict exists $parents $pin]} {
      incr stages -[dict get $shared [dict get $parents $pin]]
    }
    if {$stages < 1} {
      continue
    }
    set upstream [$pin getNet]
    $pin disconnect
    if {[dict exists $register_pins $pin]} {
      # The stages go to the pin, which for an SRAM lies up to 166 um from its origin, and
      # an SRAM pin gets BUFx12 stages, because BUFx2 drives it at a 500 ps slew.
      set master [expr {[[$pin getInst] isBlock] ? $macro_driver : ""}]
      lassign [$pin getAvgXY] found x y
      $pin connect [delay_stages $upstream $stages $x $y $master]
    } else {
      $pin connect [delay_stages $upstream $stages {*}[[$pin getInst] getLocation]]
    }
    incr placed $stages
    incr sites
  }
  set leaf_by_leaf [tcl::mathop::+ 0 {*}[dict values $need]]
  puts "CTS balancing round $round: $placed stages at $sites tree pins, $leaf_by_leaf placed leaf by leaf"
}
puts [format "CTS %d delay stages toward a leaf arrival of %.1f ps" $delay_count $leaf_target]
global_connect

# SCAN ORDER BY CLOCK LEAF
# Placement stitched the chains by location alone, so most shift hops crossed between
# branches that part near the root. At FF the 5% derate on that uncommon path made 5,808
# scan inputs miss hold. Each chain's flops are now visited leaf by leaf, the
# leaves along the chain's U path and the flops of a leaf along it too, so most hops stay
# on one leaf net. The chain keeps its ends: its first net, its last flop (never a
# synchronizer's first stage) and whatever that flop fed, the lockup latch or the output.
# Setup repair at placement buffered some flop outputs, so a scan input can sit behind buffers.
proc buffer_loads {net} {
  set result {}
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[$iterm isInputSignal] && ([string match BUF* $master] || [string match HB* $master])} {
      lappend result [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  return $result
}
proc scan_input_on {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
  }
  foreach output [buffer_loads $net] {
    if {$output ne "NULL" && [set found [scan_input_on $output]] ne ""} {
      return $found
    }
  }
  return ""
}
proc u_path {items} {
  set xs [lsort -real [lmap item $items {lindex $item 1}]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set west {}
  set east {}
  foreach item $items {
    if {[lindex $item 1] < $middle} {
      lappend west $item
    } else {
      lappend east $item
    }
  }
  return [concat [lsort -real -decreasing -index 2 $west] [lsort -real -increasing -index 2 $east]]
}

# Leaves are visited in the order of the tree, siblings along a U path at each branch, so
# that a hop between leaves mostly stays below one tree cell. Hops between branches that part
# near the root took most of f11's 2,773 hold buffers on scan inputs.
proc tree_path {net} {
  set path [list $net]
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set input [tree_input [$driver getInst]]
    if {$input eq "NULL" || [set net [$input getNet]] eq "NULL"} {
      break
    }
    set path [linsert $path 0 $net]
  }
  return $path
}
# Items are {path x y flops}, grouped by their net at each depth of the tree.
proc tree_order {items depth} {
  if {[llength $items] < 2} {
    return $items
  }
  set branches [dict create]
  foreach item $items {
    dict lappend branches [lindex $item 0 $depth] $item
  }
  if {[dict size $branches] == 1} {
    if {[lindex [dict keys $branches] 0] eq ""} {
      return [u_path $items]
    }
    return [tree_order $items [expr {$depth + 1}]]
  }
  set points {}
  dict for {branch members} $branches {
    set x [tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]]
    set y [tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]]
    lappend points [list $members [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
  }
  set result {}
  foreach point [u_path $points] {
    lappend result {*}[tree_order [lindex $point 0] [expr {$depth + 1}]]
  }
  return $result
}

proc lockup_on {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match scan_lockup_* [[$iterm getInst] getName]]} {
      return [$iterm getInst]
    }
  }
  foreach output [buffer_loads $net] {
    if {$output ne "NULL" && [set found [lockup_on $output]] ne ""} {
      return $found
    }
  }
  return ""
}

# Buffers left without loads once the scan inputs have moved
proc remove_unloaded_buffers {block} {
  set removed 0
  while 1 {
    set unloaded {}
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {![string match BUF* $master] && ![string match HB* $master]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL" || ([llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0)} {
        lappend unloaded [list $inst $output]
      }
    }
    if {[llength $unloaded] == 0} {
      return $removed
    }
    foreach item $unloaded {
      lassign $item inst output
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      incr removed
    }
  }
}

# A chain that changes clock is two segments joined by its lockup latch. Each segment is
# reordered on its own and keeps its first net and its last flop.
set report [open $::env(PNR_DIR)/4_cts.scan_chains.txt w]
for {set i 0} {$i < $scan_chains} {incr i} {
  set net [$block findNet "scan_in_buffer_${i}_y"]
  set segments {}
  while 1 {
    set head $net
    set flops {}
    while {[set input [scan_input_on $net]] ne ""
           && [string match SDF* [[[$input getInst] getMaster] getName]]} {
      lappend flops [$input getInst]
      set net [[[$input getInst] findITerm QN] getNet]
    }
    lappend segments [list $head $flops]
    set latch [lockup_on $net]
    if {$latch eq ""} {
      break
    }
    set net [[$latch findITerm Q] getNet]
  }

  set count 0
  set leaf_count 0
  foreach segment $segments {
    lassign $segment head flops
    set last [lindex $flops end]
    set leaves [dict create]
    foreach inst [lrange $flops 0 end-1] {
      dict lappend leaves [[$inst findITerm CLK] getNet] $inst
    }
    set groups {}
    dict for {leaf members} $leaves {
      set points [lmap inst $members {list $inst {*}[$inst getLocation]}]
      set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points])}]
      set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 2}]] / double([llength $points])}]
      lappend groups [list [tree_path $leaf] $x $y [lmap point [u_path $points] {lindex $point 0}]]
    }
    set order {}
    foreach group [tree_order $groups 0] {
      lappend order {*}[lindex $group 3]
    }
    lappend order $last

    foreach inst $order {
      [$inst findITerm SI] disconnect
    }
    set net $head
    foreach inst $order {
      [$inst findITerm SI] connect $net
      puts $report "$i [$inst getName]"
      set net [[$inst findITerm QN] getNet]
    }
    incr count [llength $order]
    incr leaf_count [dict size $leaves]
  }
  puts "SCAN chain $i: $count flops in [llength $segments] segments on $leaf_count leaves"
}
close $report
puts "SCAN [remove_unloaded_buffers $block] buffers without loads removed"

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew -digits 1 > $::env(PNR_DIR)/4_cts.skew.rpt
report_clock_arrivals clk
report_slacks "after the tree"
write_stage 4_cts
