f13: the release 1.1 candidate from an empty build
===================================================

Run f13 is ``make signoff THREADS=8`` in a clean clone of commit 4629878 with an empty
``build/`` (SIGNOFF_CONFIG with ``-j 10 --record``, as s16). It is f12's flow (shared leaf
padding, scan order by tree, the ECO's slack in ps and its scan hop rule of 5220f05) with one
change: the hops from the scan input ports get 40 ps of hold margin at global route, since
sign-off s18 read the hop from ``scan_in[2]`` 7.2 ps short at FF in shift mode on f12.

Stages to detailed routing
--------------------------

Every stage to global route repeated t13's figures (t13 is the global route that f12 was
routed from), apart from the four delay cells behind the scan input ports:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time at 8 threads
     - Figures (flow logs, SS unless named)
   * - tree (4_cts)
     - 291 s
     - 1,833 delay stages in three balancing rounds (856, 685, 287 stages); 20,543 sinks,
       insertion 541.7 to 592.1 ps, skew 50.4 ps (placement estimate)
   * - repair (4_repair)
     - 611 s
     - setup +9.4 ps, hold +14.9 ps SS, +10.1 ps FF
   * - global route (5_route_global)
     - 1,314 s
     - before repair: setup -101.0 ps, hold -3.0 ps FF; after: setup -14.1 ps (TNS -865.5 ps),
       hold +17.0 ps SS, +3.7 ps FF; skew 64.8 ps, insertion 553.7 to 618.4 ps; 4 delay
       cells behind the scan input ports; no overflow on any layer (M2 35.27%, M3 30.26%,
       M4 21.99%, M5 11.10%, M6 14.01%, M7 2.06% of the resources used)
   * - detailed route (5_route)
     - 4,559 s
     - 0 violations; flow extraction setup -31.9 ps (TNS -796.3 ps), hold -4.6 ps SS, -8.6 ps FF

Cell area by class (``make area``, um2 with cell counts):

.. list-table::
   :header-rows: 1

   * - Class
     - 3_scan
     - 4_cts
     - 4_repair
     - 5_route_global
   * - registers
     - 7,513.8 (20,614)
     - 7,514.0 (20,615)
     - 7,514.0 (20,615)
     - 7,514.0 (20,615)
   * - logic
     - 9,114.8 (95,257)
     - 8,355.8 (84,559)
     - 8,356.9 (84,559)
     - 8,357.5 (84,559)
   * - clock gates with copies
     - 31.5 (120)
     - 833.0 (2,597)
     - 833.0 (2,597)
     - 833.0 (2,597)
   * - clock delay stages
     - 0
     - 135.1 (1,833)
     - 135.1 (1,833)
     - 135.1 (1,833)
   * - clock tree buffers
     - 0
     - 104.6 (560)
     - 104.6 (560)
     - 104.6 (560)
   * - hold buffers
     - 0
     - 0
     - 165.0 (1,617)
     - 278.3 (2,728)
   * - repair buffers
     - 0
     - 1,099.0 (9,868)
     - 1,147.7 (10,270)
     - 1,194.3 (10,513)
   * - port buffers
     - 0
     - 32.5 (444)
     - 32.7 (444)
     - 32.7 (444)
   * - total
     - 16,660.1 (52.98%)
     - 18,074.1 (54.53%)
     - 18,289.0 (54.77%)
     - 18,449.5 (54.95%)

The ECO stage
-------------

The ECO's choice (``5_eco.tcl`` on the extracted route) was the same in both sessions that
made it: 1,135 threshold swaps (1,100 in its first setup round, 31 slower cells for hold), 4
load splits (two slew nets, the data gate copies' enable net of 31 loads, and the engine
gate's enable register's clock pin) and 5 scan inputs behind an HB4xp67 for the 5 launching
registers made faster. On the same parasitics this left setup -15.6 ps at SS (TNS -58.2 ps,
the four data gate copies' enables that the split then moves) and hold -0.9 ps at FF (one
endpoint). Between its first setup round and its hold round the session read setup WNS
-583.6 ps; the hold round's 31 slower cells brought it back to -15.6 ps. That reading was not
traced: no path report was written at that point.

The first apply session (``5_eco_apply.tcl`` of 4629878) stopped 7 minutes into detailed
routing with DRT-1231: the scan input of ``u_sequencer.queue[4][0]``, 18 um from the nearest
new buffer and on a net that the ECO did not touch, had no access point. ``make signoff``
then ran the sign-off without a final database (every layout check ended in error, SIGNOFF
FAIL, sign-off s19) and its own checks started the ECO stage again; that run was stopped.
This is the router trap that the sign-off's notes on closing describe: commit 44d1313 makes
the apply destroy the wires of each net that the router names so and route again, at most
three times. ``make signoff`` with the same arguments then ran again in the same checkout,
fast-forwarded to 44d1313, whose flow differs from 4629878 only in that script, so that only
the ECO stage and what follows were made again.

The second apply session (44d1313, run again by hand at ea3909c, whose only change is the
route report's path inside the retry) routed past that pin once its net's wires were
destroyed, but kept 93 markers from its fourth iteration to its sixtieth. ``make signoff`` had
been stopped by then. ``scripts/drc_markers.tcl`` groups them (33 shorts, 33 end-of-line
keep-outs, 22 metal spacings, 5 cut rules): 74 are between a net that the ECO routed again
(the split nets ``net34462``, ``net32195``, ``net29985``, ``net32425`` and their new halves,
and the scan hop nets ``_011195_`` and ``_002462_``) and a net next to it, many beside the data
gate copies along the south edge; 17 are M1 and M2 spacings between clock tree nets
(``cfg_clk`` and its first levels, the ``engine_clk`` and ``clk_free`` trunks) and the supply
rails at BUFx12 outputs, and 2 between ``clock_delay_46`` and its leaf net, on nets that the
ECO did not touch and that the route of 5_route had left clean. The router does not rip up
nets that it was not asked to route, so neither kind can clear.

On that database the session's extraction read setup +4.9 ps at SS (TNS 0) and hold +14.6 ps
at SS and +5.1 ps at FF, with no pin over its slew limit at either corner: the ECO's changes
meet timing in functional mode, and only the route's markers stand between f13 and its final
stage.

t16: output port buffers at their pins
--------------------------------------

Every output port of f11 had its own buffer from global placement (``buffer_ports``), but the
placer pulled several far from their pins (sb_ready's driver about 44 ps of wire away). t16
ran the repair stage on f13's tree with each output's buffer moved to the core point nearest
to its pin. Moved after the repairs (t16a) it left sb_ready's NOR2 driving the new wire, 24.5
ps short of setup; held dont_touch ahead of them (t16b) it stopped repair_design (RSZ-3006);
moved ahead of them and left free (t16), the repair read setup +9.4 ps and hold +14.9 ps SS and
+10.1 ps FF, as f13 did, for 0.3 um2 more (three repair buffers). 81 of the 85 buffers ended
within 5 um of their pins; ``scan_out[1]`` and ``scan_out[6]`` are 15.4 and 16.4 um away, and
``scan_out[0]`` and ``scan_out[7]`` 5.7 and 6.7 um. t16 was not routed, so the change is not
in the flow (it was committed as 4f60b0c and taken out again by 91acbdb); the late output arcs
of the models keep the differences that ``doc/integration.rst`` gives with their cause.

e6: the markers' nets routed again
----------------------------------

Commit 6caee29 makes the ECO route take the nets that its markers name (supplies left out),
destroy their wires and route again, twice at most. e6 ran those rounds alone
(``scripts/eco_reroute.tcl``) on f13's ECO database with its 93 markers, at 8 threads: the 51
named nets, among them the split nets, their neighbours and the clock tree nets at the BUFx12
outputs, were routed again in one round. The router went from 526 markers after its first
iteration to 25, 18, 2 and 0 in 32 minutes (39.2 GB at its peak). Then, on e6's database:

- flow extraction, functional mode: setup -0.3 ps at SS (TNS -0.3 ps, one endpoint), hold
  +14.6 ps at SS and +5.2 ps at FF. The path is ``u_write.entry_choice[9]`` to
  ``u_write.lane_q[204]``, with a launch clock of 553.7 ps against a capture clock of 474.4
  ps; its largest stages are place29909 (BUFx3, LVT) 146.1 ps, the launching register's
  clock to QN 111.6 ps, place29911 (BUFx3, LVT) 105.4 ps and an OA22x2 (RVT) 89.9 ps. Before
  the reroute the same session type read +4.9 ps: routing the clock tree nets again moved
  the arrivals, and the ECO's swaps had been chosen on the route before it.
- 6_final, then ``make area`` (after it was made to count the ECO's HB delay cells): 18,450.9
  um2 of cells, 54.95%, 47.6 um2 under the 55.0% limit.
- own checks: clock skew 74.6 ps over 20,533 registers (limit 80 ps), insertion 500.3 to 574.9
  ps at SS, extracted; SLVT 5.01% of 123,858 cells. The other own checks and sign-off were
  not run on e6.

So the ECO stage needs one more step before f13's flow can close: after a reroute round, the
setup rounds of the ECO's swaps are to be made again on the new route, since a swap needs no
new routing. That step is not written yet; with it, a clean ``make signoff`` of the flow is
the release run of 1.1.

e7: the ECO's swaps chosen again on e6's route
----------------------------------------------

e7 ran the ECO stage as committed (``5_eco.tcl`` then ``5_eco_apply.tcl``, 8 threads) with
e6's routed database as its input. On e6's route it chose 10 faster cells in its first setup
round and none for hold, which read setup +5.2 ps at SS (TNS 0) and hold +5.2 ps at FF on the
same parasitics, with no scan hop cell. It also chose one slew split (``net34617``, 19 of 22
loads behind a new BUFx16f, for 3 pins over the stage's 290 ps goal, below Liberty's 320 ps
limit), so its apply routed again: the router read 110 markers after its first iteration.
That route had not ended when this record was written, so e7 has no final figures.

A second pass of swaps is what the -0.3 ps of e6 needs. A split in that pass routes again and
can bring markers back, so the next change of the ECO stage is a pass of swaps alone after
the reroute rounds, in the apply session, before its final extraction.

e8: a second pass of swaps only
-------------------------------

The ECO stage now ends with a second pass (``5_eco_swaps.tcl`` and ``5_eco_swaps_apply.tcl``):
the first pass's script again, on the first pass's database and its extraction, with threshold
swaps only. It makes no split and no scan input delay cell, and a net that would need a split
is named in its log. 6_final reads its database, ``5_eco_swaps.odb``. e8 ran that pass alone
on e6's database (f13's ECO with its markers' nets routed again), at 4 threads:

- choice: 10 cells faster in the first setup round, none slower for hold, two slew drivers
  faster (11 cells in all); setup at SS from -0.3 to +5.2 ps, hold at FF +5.2 ps on the same
  parasitics. Three pins stayed over the stage's 290 ps slew goal at FF (worst 292.5 ps,
  Liberty's limit 320 ps), all on ``net34617``, whose split the pass named and left.
- apply and extraction of the result: setup +5.2 ps at SS (TNS 0), hold +14.6 ps at SS and
  +5.2 ps at FF, 0 pins over the slew limit at SS and FF.
- OpenSTA on that database and extraction with each mode's SDC alone, SS, FF and TT: func
  setup +5.2 / +207.6 / +146.8 ps, hold +14.6 / +5.2 / +16.6 ps; shift setup +2,582.6 /
  +2,749.1 / +2,696.9 ps, hold +39.7 / +12.3 / +23.5 ps. The shift hold miss of f12 (s18, -7.2
  ps at FF from ``scan_in[2]``) does not recur. This is the flow's extraction, not
  sign-off's.

e8 was not taken to 6_final or sign-off. Release 1.1's run builds the whole flow with this pass
from an empty build.

