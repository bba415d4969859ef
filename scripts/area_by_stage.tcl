set databases $::env(AREA_DBS)
set utilization_limit 55.0               ;# percent, 53% within 2 points

set classes {
  registers
  logic
  "clock gates"
  "clock delay stages"
  "clock tree buffers"
  "clock dummy loads"
  "hold buffers"
  "repair buffers"
  "port buffers"
  "ECO buffers"
}

# Cells are sorted by their master and by the names that each stage of the flow gives the
# cells it adds. A name that says one kind of cell on a master of another is an error.
proc class_of {inst master_name} {
  set name [$inst getName]
  if {[string match ICG* $master_name]} {
    return "clock gates"
  }
  if {[string match clock_delay_* $name]} {
    return [expect $name $master_name {BUF*} "clock delay stages"]
  }
  if {[string match clkload* $name]} {
    return [expect $name $master_name {INV* CKINV*} "clock dummy loads"]
  }
  # The ECO's splits are buffers, and the delay cells (HB) that it puts on scan inputs.
  if {[string match eco_split_* $name]} {
    return [expect $name $master_name {BUF* HB*} "ECO buffers"]
  }
  if {[regexp {^(BUF|INV|CKINV)} $master_name]} {
    set output [$inst getFirstOutput]
    if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
      return "clock tree buffers"
    }
  }
  if {[regexp {^(hold|scan_hold_)[0-9]} $name]} {
    return [expect $name $master_name {HB* BUF*} "hold buffers"]
  }
  if {[regexp {^(input|output)[0-9]+$} $name] || [regexp {^scan_(in|out)_buffer_[0-9]+$} $name]} {
    return [expect $name $master_name {BUF*} "port buffers"]
  }
  if {[regexp {^(place|wire|load_slew|rebuffer|split|clone|max_cap|max_length|fanout|gate_clone|buffer)[0-9]} $name]} {
    return "repair buffers"
  }
  if {[regexp {^(DFF|SDF|DLL|DHL|DLH)} $master_name]} {
    return registers
  }
  return logic
}
proc expect {name master_name patterns class} {
  foreach pattern $patterns {
    if {[string match $pattern $master_name]} {
      return $class
    }
  }
  error "$name is named as one of the $class but is a $master_name"
}

set columns {}
foreach path $databases {
  set db [odb::dbDatabase_create]
  if {![file isfile $path] || [catch {odb::read_db $db $path} message]} {
    puts "FAIL area: cannot read $path"
    exit 1
  }
  set chip [$db getChip]
  if {$chip eq "NULL" || [set block [$chip getBlock]] eq "NULL"} {
    puts "FAIL area: no design in $path"
    exit 1
  }
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] / $dbu * [$core dy] / $dbu}]
  set area [dict create]
  set count [dict create]
  foreach class $classes {
    dict set area $class 0.0
    dict set count $class 0
  }
  set macro_area 0.0
  set left_out 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {[$master getWidth] / $dbu * [$master getHeight] / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $size}]
      continue
    }
    # Taps, fillers and decaps have no signal pin, and utilization leaves them out too.
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      incr left_out
      continue
    }
    if {[catch {class_of $inst [$master getName]} class]} {
      puts "FAIL area: $class in $path"
      exit 1
    }
    dict set area $class [expr {[dict get $area $class] + $size}]
    dict incr count $class
  }
  set total [tcl::mathop::+ {*}[dict values $area]]
  if {$total <= 0.0 || $core_area <= 0.0} {
    puts "FAIL area: no standard cells or no core in $path"
    exit 1
  }
  lappend columns [dict create name [file rootname [file tail $path]] area $area count $count total $total \
    macros $macro_area core $core_area left_out $left_out]
  odb::dbDatabase_destroy $db
}

# TABLE
# Cell area in um2 by class for each database, with the cell count, and what the last adds
# to the first.
set line [format "%-20s" class]
foreach column $columns {
  append line [format " %22s" [dict get $column name]]
}
append line [format " %10s" added]
puts $line
set first [lindex $columns 0]
set last [lindex $columns end]
foreach class $classes {
  set line [format "%-20s" $class]
  foreach column $columns {
    append line [format " %10.1f (%9d)" [dict get $column area $class] [dict get $column count $class]]
  }
  append line [format " %10.1f" [expr {[dict get $last area $class] - [dict get $first area $class]}]]
  puts $line
}
set line [format "%-20s" total]
foreach column $columns {
  append line [format " %10.1f %11s" [dict get $column total] ""]
}
append line [format " %10.1f" [expr {[dict get $last total] - [dict get $first total]}]]
puts $line

# The cell area that the utilization limit leaves beside the SRAMs, and what is left of it.
foreach column $columns {
  set allowed [expr {$utilization_limit / 100.0 * [dict get $column core] - [dict get $column macros]}]
  puts [format "AREA %s: cells %.1f um2, utilization %.2f%%, %.1f um2 under the %.1f%% limit (%d taps and fillers left out)" \
    [dict get $column name] [dict get $column total] \
    [expr {100.0 * ([dict get $column total] + [dict get $column macros]) / [dict get $column core]}] \
    [expr {$allowed - [dict get $column total]}] $utilization_limit [dict get $column left_out]]
}
