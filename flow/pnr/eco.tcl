# Shared by the ECO stage's two sessions.

# The timing network's net for a database net, whose name keeps the database's escapes.
proc sta_net {db_net} {
  set net [get_nets -quiet [$db_net getName]]
  if {[llength $net] != 1 || [sta::sta_to_db_net $net] ne $db_net} {
    error "ECO: no single timing net for [$db_net getName]"
  }
  return $net
}

# Detailed routing of an ECO on a routed database, writing its markers to `report`. The router
# may stop on a pin of a net that the ECO did not touch (DRT-1231, no access point): in f13 it
# stopped seven minutes in on the scan input of a sequencer queue flop 18 um from the nearest
# new buffer. The wires of each such pin's net are destroyed as well, and the route runs again,
# at most three times; any other error stops the stage. With end_iter the router stops after
# that many iterations, markers or not.
proc eco_detailed_route {report {end_iter ""}} {
  set block [ord::get_db_block]
  set limit {}
  if {$end_iter ne ""} {
    set limit [list -droute_end_iter $end_iter]
  }
  for {set attempt 1} {1} {incr attempt} {
    # tee runs its command as a list of words, with no substitution of its own.
    set failed [catch {tee -variable route_log [list detailed_route -output_drc $report -verbose 1 {*}$limit]} err]
    if {!$failed} {
      return
    }
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $route_log]
    if {$err ne "DRT-1231" || [llength $pins] == 0 || $attempt >= 3} {
      error "ECO: detailed routing failed ($err) in attempt $attempt"
    }
    foreach {match name} $pins {
      set slash [string last / $name]
      set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL" || [set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]] eq "NULL"
          || [set net [$iterm getNet]] eq "NULL"} {
        error "ECO: no net at the pin $name that the router named"
      }
      if {[set wire [$net getWire]] ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      puts "ECO route attempt $attempt stopped at $name (DRT-1231): the wires of [$net getName] destroyed"
    }
  }
}

# The markers of a router report and the signal nets they name, as database nets. A net that
# the report names and the design lacks stops the stage.
proc marker_nets {report} {
  set block [ord::get_db_block]
  set nets [dict create]
  set count 0
  set fh [open $report]
  while {[gets $fh line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr count
    } elseif {[regexp {^\s*srcs: (.*)$} $line -> sources]} {
      # Split on blanks, not as a Tcl list, so that the names keep the database's escapes.
      foreach source [regexp -all -inline {\S+} $sources] {
        if {[regexp {^net:(.*)$} $source -> name] && $name ni {VDD VSS}} {
          set net [$block findNet $name]
          if {$net eq "NULL"} {
            close $fh
            error "ECO: the router named a net $name that is not in the design"
          }
          dict set nets $net 1
        }
      }
    }
  }
  close $fh
  return [list $count [dict keys $nets]]
}

# Markers that an ECO's route leaves are mended by routing every net they name again: in f13
# the route kept 93 markers through 60 iterations, each between a net it routed again (the
# split nets) or a clock tree net and a net or supply rail it held. The wires of those nets
# are destroyed and the route runs again, at most twice more. Markers left then stop the stage.
# With route_first 0 the rounds start from the markers of a route already made. The rounds
# mend them only in a session of their own on the written database (5_eco_clean.tcl): in e6
# they took f13's 93 markers to 0, while in f14 the same rounds in the apply session, right
# after its route, ended twice on the same 93.
proc eco_route_clean {report {route_first 1}} {
  if {$route_first} {
    eco_detailed_route $report
  }
  for {set round 1} {1} {incr round} {
    lassign [marker_nets $report] markers nets
    if {$markers == 0} {
      puts "ECO route: no markers"
      return
    }
    if {$round > 2} {
      error "ECO: $markers router markers left after [expr {$round - 1}] rounds of routing their nets again"
    }
    foreach net $nets {
      if {[set wire [$net getWire]] ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    puts "ECO reroute round $round: $markers markers; the wires of the [llength $nets] nets they name destroyed"
    eco_detailed_route $report
  }
}
