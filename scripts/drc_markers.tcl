# The router's DRC markers of a stage, grouped by place, with the cells under each group.
#
#   MARKERS_DB=<routed .odb> MARKERS_RPT=<detailed_route -output_drc report> \
#     [MARKERS_CHANGES=<5_eco.changes.tcl>] openroad -exit -no_init scripts/drc_markers.tcl
#
# Markers within 2 um of each other form one group. For each group the script prints its box,
# its markers by type and layer, the nets that the markers name, and every cell whose outline
# comes within 0.5 um of the box, marked "new" where it is an ECO buffer (eco_split_*) and
# "swapped to X" where the changes file swaps it. A report with no marker, or a line of the
# report that is not understood, stops the script with an error.

read_db $::env(MARKERS_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set swaps [dict create]
if {[info exists ::env(MARKERS_CHANGES)]} {
  set fh [open $::env(MARKERS_CHANGES)]
  while {[gets $fh line] >= 0} {
    if {[lindex $line 0] eq "eco_swap"} {
      dict set swaps [lindex $line 1] [lindex $line 2]
    }
  }
  close $fh
}

set markers {}
set fh [open $::env(MARKERS_RPT)]
set type ""
set sources ""
while {[gets $fh line] >= 0} {
  if {[regexp {^violation type: (.*)$} $line -> type]} {
    set sources ""
  } elseif {[regexp {^\s*srcs: (.*)$} $line -> sources]} {
  } elseif {[regexp {^\s*bbox = \( *([-0-9.]+), *([-0-9.]+) *\) - \( *([-0-9.]+), *([-0-9.]+) *\) on Layer (\S+)} $line -> x1 y1 x2 y2 layer]} {
    lappend markers [list $type $layer $x1 $y1 $x2 $y2 $sources]
  } elseif {[regexp {^\s*(comment|cellName|inst|instance|net)\S*\s*:} $line] || [string trim $line] eq ""} {
  } else {
    close $fh
    error "drc_markers: unparsed line: $line"
  }
}
close $fh
if {[llength $markers] == 0} {
  error "drc_markers: no marker in $::env(MARKERS_RPT)"
}
puts "MARKERS [llength $markers] in $::env(MARKERS_RPT)"

# Group markers whose boxes lie within 2 um of a group's box.
set groups {}
foreach marker $markers {
  lassign $marker type layer x1 y1 x2 y2 sources
  set placed 0
  for {set i 0} {$i < [llength $groups]} {incr i} {
    lassign [lindex $groups $i] gx1 gy1 gx2 gy2 members
    if {$x1 <= $gx2 + 2 && $x2 >= $gx1 - 2 && $y1 <= $gy2 + 2 && $y2 >= $gy1 - 2} {
      lset groups $i [list [expr {min($gx1, $x1)}] [expr {min($gy1, $y1)}] [expr {max($gx2, $x2)}] \
                        [expr {max($gy2, $y2)}] [linsert $members end $marker]]
      set placed 1
      break
    }
  }
  if {!$placed} {
    lappend groups [list $x1 $y1 $x2 $y2 [list $marker]]
  }
}

foreach group $groups {
  lassign $group gx1 gy1 gx2 gy2 members
  set kinds [dict create]
  set nets [dict create]
  foreach marker $members {
    lassign $marker type layer x1 y1 x2 y2 sources
    dict incr kinds "$type $layer"
    foreach source $sources {
      dict set nets $source 1
    }
  }
  puts [format "GROUP (%.2f, %.2f) - (%.2f, %.2f): %d markers: %s" $gx1 $gy1 $gx2 $gy2 [llength $members] \
    [join [lmap {kind count} $kinds {format "%d %s" $count $kind}] ", "]]
  puts "  sources: [lrange [dict keys $nets] 0 11]"
  set bx1 [expr {round(($gx1 - 0.5) * $dbu)}]
  set by1 [expr {round(($gy1 - 0.5) * $dbu)}]
  set bx2 [expr {round(($gx2 + 0.5) * $dbu)}]
  set by2 [expr {round(($gy2 + 0.5) * $dbu)}]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] < $bx1 || [$box xMin] > $bx2 || [$box yMax] < $by1 || [$box yMin] > $by2} {
      continue
    }
    set name [$inst getName]
    set note ""
    if {[string match eco_split_* $name]} {
      set note " new"
    } elseif {[dict exists $swaps $name]} {
      set note " swapped to [dict get $swaps $name]"
    }
    puts [format "  %s %s at (%.3f, %.3f) %s%s" $name [[$inst getMaster] getName] \
      [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [$inst getOrient] $note]
  }
}
