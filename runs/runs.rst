Runs
====

One row per run that reached a stage. Slack is at the slow corner (SS, 0.63 V, 100 C) against
the 941 ps core clock with 28 ps setup uncertainty and 5% OCV. Before the clock tree the clocks
are ideal, and placement figures use placement-estimated parasitics. A dash means the stage
does not give that figure.

.. list-table::
   :header-rows: 1
   :widths: 6 14 14 10 11 9 9 8 19

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
   * - r01
     - c996ad4
     - synthesis
     - -155.6
     - -101.7
     - -0.2
     - \-
     - \-
     - 109,870 cells, 14,475 um2
   * - r02
     - c996ad4
     - global placement
     - -403.2
     - -941.3
     - \-
     - \-
     - \-
     - die 332.4 x 277.0 um
   * - r03
     - between c996ad4 and 0c7bfea
     - global placement
     - -502.9
     - -365.2
     - \-
     - \-
     - \-
     - same outline
   * - r04
     - 0c7bfea
     - synthesis
     - -121.6
     - -19.8
     - -0.2
     - \-
     - \-
     - 116,471 cells, 15,166 um2

   * - r05
     - 9480f4f
     - synthesis
     - 0.0
     - 0.0
     - -0.2
     - \-
     - \-
     - 115,771 cells, 15,116 um2
   * - r06
     - 9480f4f
     - detailed placement
     - -143.2
     - -21.5
     - \-
     - \-
     - \-
     - die 335.0 x 279.2 um

   * - r07
     - 0851d75
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 115,937 cells, 15,141 um2
   * - r08
     - 0851d75
     - detailed placement
     - -56.4
     - -9.5
     - \-
     - \-
     - \-
     - die 335.0 x 279.2 um, 53.6%
   * - p1
     - 0c7bfea
     - global route, detailed route running
     - -364.9
     - -363.6
     - +6.2 SS, -5.3 FF
     - \-
     - \-
     - same outline
   * - f2
     - 51a046d flow, current RTL
     - GDS (detailed route extracted)
     - -132.7
     - -12.9
     - +7.9 SS, -15.0 FF
     - 0 after extra iterations
     - 0 router violations
     - 116,175 synthesised cells, 15,146.4 um2; die 335.016 x 279.180 um, 52.97%
   * - r09
     - 026988a
     - synthesis
     - 0.0
     - 0.0
     - -0.2
     - \-
     - \-
     - 116,660 cells, 15,185 um2
   * - f3
     - 51a046d RTL, 9499232 flow
     - tree and repair (stopped in hold repair, RSZ-3009)
     - -294.7 before repair
     - -93.1
     - -76.0 SS, -83.2 FF before repair
     - \-
     - \-
     - 647 gate clones, 4,670 delay stages; 906 clock pins over 60 ps at SS
   * - x
     - f3's placement, 8aa0ffc tree
     - tree and repair
     - -303.8 (scan input bound)
     - -0.5
     - -15.6 SS, -54.1 FF
     - \-
     - \-
     - 1,982 gate clones; 3 clock pins over 60 ps; 14,056 hold buffers
   * - f4
     - 026988a RTL, 8aa0ffc flow
     - global route (hold repair stopped after 50 min)
     - -155.8 after the tree
     - -9.5
     - +14.1 SS, -30.5 FF
     - 0
     - \-
     - 116,569 cells, 15,185.0 um2; 1,587 gate clones; 14,296 hold buffers
   * - f5
     - f4's tree, 277bc27 flow
     - global route, repaired; detailed route stopped in its second pass
     - -9.3
     - -0.02
     - +28.9 SS, +10.3 FF
     - 0
     - 50,665 after the first pass
     - 4,233 + 572 hold buffers; skew 64.8 ps estimated; 56.48% utilization
   * - f6
     - 026988a RTL, e2074ae flow
     - GDS (detailed route extracted, ECO swaps)
     - +4.1 after the ECO (-25.8 before)
     - 0 (-1.05 before)
     - +2.5 functional, SS and FF
     - 0
     - 0 router violations after 5 passes
     - 2,492 gate clones, 5,775 delay stages, 2,865 + 703 hold buffers; 55.41% utilization
   * - x1
     - f7's placement, HB4xp67 leaf pads
     - tree (stopped in repair)
     - \-
     - \-
     - \-
     - \-
     - \-
     - 4,460 delay stages (635 HB4xp67), skew 40.1 ps without the 1% tails (f6 25.0); 77 um2 saved
   * - f7
     - 026988a RTL, 3267fda flow
     - GDS (detailed route extracted, ECO swaps)
     - +5.5 after the ECO (-35.8 before)
     - 0 (-0.56 before)
     - +1.5 functional, SS and FF
     - 0
     - 0 router violations after 8 iterations
     - 2,492 gate clones, 5,775 delay stages, 2,864 + 618 hold buffers; 55.40% utilization; skew 94.8 ps extracted
   * - f8v1
     - 99ac7c7 RTL (combinational engine-gate enable)
     - tree (stopped in repair)
     - -459.3 at the engine gate's enable, before repair
     - \-
     - \-
     - \-
     - \-
     - skew 34.2 ps at the tree; idle power 2.9% of full load (own check, placement parasitics)
   * - x2
     - f8's placement, HB1xp67 leaf pads
     - tree (stopped in repair)
     - \-
     - \-
     - \-
     - \-
     - \-
     - 5,343 delay stages (f8 8,503), 309 um2 saved; skew 45.1 ps (f8 34.0)
   * - f8
     - ca993f0 RTL, 6c22aaa flow
     - GDS (detailed route extracted, ECO swaps)
     - +5.3 after the ECO (-40.6 before); sign-off s11 passes every setup item
     - 0
     - +1.6 functional FF; s11 passes every hold item
     - 0
     - 0 router violations
     - 2,598 gate clones, 8,503 delay stages, 3,477 + 655 hold buffers; 55.81% utilization; skew 63.8 ps extracted; idle 2.9%
   * - t9
     - f9's placement, synchronizer first stage moved before the tree
     - tree
     - \-
     - \-
     - \-
     - \-
     - \-
     - stage1 clock slew 17.4 ps (f9 91.0, SS estimated); skew 43.8 ps (f9 34.0), insertion +15 ps
   * - t10
     - a5c0d75 with synthesis -nofsm
     - global placement, then cut after scan stitching
     - -43.7 (gpl)
     - -3.5
     - \-
     - \-
     - \-
     - 115,991 cells; rtl check 6 of 6 on the stitched database (f9 fails there)
   * - f9
     - a5c0d75 to detailed route, c2098e1 and 9e08f6f from the ECO stage
     - GDS (rebuilt from an empty build; ECO swaps and load splits)
     - +4.6 after the ECO (-40.6 before); sign-off s13 slack 36 of 36
     - 0
     - +1.3 functional FF; s13 passes every hold item
     - 0
     - 0 router violations (first route killed out of memory, run again alone)
     - 3 load splits; 55.81% utilization; skew 88.4 ps extracted (the synchronizer's new clock buffer); idle 2.9%
   * - f10
     - 15f6f75 (synthesis -nofsm, synchronizer moved at the tree)
     - global route (stopped)
     - +0.8 after global-route repair (-104.7 before)
     - 0
     - +19.1 SS, +7.3 FF
     - 0
     - \-
     - 115,991 cells; tree skew 36.5 ps, 112.7 ps at global route (one late leaf); rtl check 6 of 6 on its tree and global-route databases
   * - t11
     - f10's placement, leaf clusters within 30 um
     - global route
     - +1.1 after global-route repair (-70.5 before)
     - 0
     - +18.7 SS, +7.3 FF
     - 0
     - \-
     - tree skew 40.3 ps; 54.9 ps at global route (f10 112.7, f9 50.7)
   * - f11
     - be40eb4 to detailed route, cbccf56 from the ECO stage (one-load clock pins)
     - GDS (from an empty build)
     - +7.4 after the ECO (-19.0 before); s14 slack 36 of 36
     - 0
     - +4.3 functional FF; s14 passes every hold item
     - 0
     - 0 router violations (3,192 s alone, 41.1 GB)
     - 764 swaps, 4 splits; 55.46% utilization; skew 62.4 ps extracted; idle 2.6%
   * - e1
     - f11's repaired tree
     - power recovery (crashed, signal 11 in ``RecoverPower``)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - e2
     - f11's repaired tree, repair buffers stepped down by their output slack
     - repair (dropped)
     - -198.4 with the wire estimated again
     - -151.4
     - -28.4 FF
     - \-
     - \-
     - 4,294 buffers smaller, 323 um2 less; 944 slew violations, whose repair added 1,748 buffers
   * - t12
     - f11's placement, shared padding, scan order by tree
     - tree and repair
     - +8.4 after repair
     - 0
     - +18.0 SS, +10.4 FF
     - \-
     - \-
     - 2,044 delay stages, 1,794 hold buffers; skew 45.8 ps; 18,374.1 um2 (54.86%)
   * - t13
     - e1dbed1 on f11's placement (t12 without dummy loads)
     - global route
     - -14.1 after global-route repair (-101.0 before)
     - -0.87
     - +17.0 SS, +3.7 FF
     - 0
     - \-
     - 1,833 delay stages, 2,724 hold buffers; skew 64.8 ps; 18,449.2 um2 (54.95%)
   * - t14
     - t13 with legalized rounds, rounding up, ICGx3 gates
     - global route
     - -0.2 after global-route repair
     - 0
     - +8.3 FF
     - 0
     - \-
     - 3,165 delay stages; skew 82.6 ps at global route; 18,345.7 um2 after repair
   * - t15
     - t14 with every gate an ICGx5
     - global route
     - -29.4 after global-route repair
     - -0.06
     - -8.9 FF
     - 0
     - \-
     - 2,935 delay stages; skew 65.6 ps; 18,372.4 um2 after repair
   * - e4
     - t15's repaired tree, power recovery with scan_en free
     - repair (dropped)
     - -417.5
     - -1,324.9
     - +11.4 FF
     - \-
     - \-
     - 61 um2 less; with SS alone it crashed as e1
   * - f12
     - e1dbed1 to detailed route (t13's global route), 6b788bd from the ECO stage
     - GDS
     - -3.9 after the ECO (-32.3 before); read_done of APP bank 3, kept RVT by its scan hop
     - -0.005
     - +14.9 SS, +5.1 FF after the ECO
     - 0
     - 0 router violations (3,543 s alone, 40.7 GB)
     - 1,009 swaps, 3 splits; 54.95% utilization; skew 74.6 ps extracted; 1,833 delay stages
   * - f13
     - 4629878 from an empty build to detailed route (``make signoff THREADS=8``), 44d1313 from
       the ECO stage
     - detailed route; the ECO apply (see f13_release_candidate.rst)
     - -14.1 after global-route repair; -31.9 after detailed route; -15.6 after the ECO's swaps
       on the same parasitics
     - -0.80 after detailed route
     - +17.0 SS, +3.7 FF at global route; -8.6 FF after detailed route, -0.9 FF after the swaps
     - 0
     - 0 router violations (4,559 s at 8 threads); the first ECO apply stopped on DRT-1231
     - 18,449.5 um2 (54.95%) at global route; 1,833 delay stages, 2,728 hold buffers
   * - e6
     - f13's ECO database (93 markers), the marker rounds of 6caee29 (``scripts/eco_reroute.tcl``)
     - final (6_final)
     - -0.3 (TNS -0.3; +4.9 before the reroute)
     - -0.0003
     - +14.6 SS, +5.2 FF
     - \-
     - 51 nets routed again in one round, 0 markers (32 min at 8 threads, 39.2 GB)
     - 18,450.9 um2 (54.95%); skew 74.6 ps extracted; SLVT 5.01% (own checks); not signed off
   * - e7
     - the ECO stage (6caee29 and after) with e6's route as input
     - ECO apply (route not ended when recorded)
     - +5.2 after 10 swaps on e6's parasitics (-0.3 before)
     - 0
     - +14.6 SS, +5.2 FF on the same parasitics
     - \-
     - one slew split routed again: 110 markers after the first iteration
     - \-
   * - f14
     - e9066d8 from an empty build to detailed route, a2f35cb for the ECO's choice, 6a7e48f
       from the ECO's apply (see f14_eco_stages.rst)
     - detailed route; the ECO stages
     - -14.1 after global-route repair; -31.9 after detailed route; -15.6 after the ECO's swaps
       on the same parasitics (f13's figures again)
     - -0.80 after detailed route
     - +17.0 SS, +3.7 FF at global route; -8.6 FF after detailed route
     - 0
     - 0 router violations (4,603 s at 8 threads); a2f35cb's apply kept 93 markers through two
       rounds in its own session and was stopped
     - 54.95% at global route (f13's)
   * - e8
     - the second ECO pass (swaps only) on e6's database
     - ECO, second pass
     - +5.2 after 11 swaps (-0.3 before); shift mode at least +2,582.6
     - 0
     - +14.6 SS, +5.2 FF; shift +12.3 FF
     - \-
     - no wire moved
     - not taken to 6_final
   * - t16a
     - f13's tree, every output port's buffer moved to its pin after the repairs
     - repair
     - -24.5 after repair (sb_ready: its NOR2 now drove the wire to the pin, 206 ps)
     - -0.02
     - +14.9 SS, +10.1 FF
     - \-
     - \-
     - dropped: the move goes ahead of the repairs
   * - t16b
     - t16a with the move ahead of the repairs and the buffers held dont_touch
     - repair (stopped)
     - \-
     - \-
     - \-
     - \-
     - \-
     - repair_design stopped with RSZ-3006 (no buffer can go in front of a held cell)
   * - t16
     - t16b without dont_touch
     - repair
     - +9.4 after repair (f13: +9.4)
     - 0
     - +14.9 SS, +10.1 FF (f13 the same)
     - \-
     - \-
     - 85 port buffers moved, 81 within 5 um of their pins after legalization, scan_out[1] and [6]
       15.4 and 16.4 um; 18,289.3 um2 against f13's 18,289.0 (3 repair buffers more); not
       routed, so taken out of the flow again (commit 91acbdb) until a run routes it
   * - f15
     - ea0c409 (repaired RTL) from an empty build; fb68555 from the tree; 62a1968 from
       synthesis again
     - repair (stopped)
     - -150.0 at global placement, +30.3 after detailed placement
     - 0 after detailed placement
     - \-
     - \-
     - \-
     - 16,676.1 um2 synthesized with 20,622 scan flops; the tree stage first stopped on two clock
       pins that the builder left without a net (see r15_repaired_rtl.rst); stopped once the
       flow's inputs were final, for r15
   * - r15
     - c815065 from an empty build (``make signoff``, THREADS=8)
     - final database; SIGNOFF FAIL, 25 passed, rtl and electrical failed (r15_repaired_rtl.rst)
     - +18.4 after the tree's repair; -4.0 after global-route repair (-84.6 before it); -38.9
       after detailed route; +4.1 after the ECO's apply, +6.9 after the second pass of swaps
     - -0.004 after global-route repair
     - +27.8 SS, +10.6 FF after repair; +34.9 SS, +13.6 FF after global-route repair; -2.8 FF
       after detailed route, +3.8 FF after the ECO stages (+15.4 SS)
     - 0
     - 0 router violations (5,169 s at 8 threads); 0 markers after the ECO's apply (3,257 s)
     - insertion 572.7 to 623.5 ps, skew 50.7 ps at SS at global route (estimate); 1,321,126 um
       of global route, M2 34.72%; the ECO chose 757 swaps, 6 splits and 5 scan delay cells,
       the second pass 28 swaps; 13 pins of one net at 320.2 to 324.1 ps slew at FF (limit 320)
   * - k1
     - 716c93c (every register kept as a flop of its own), build of its own
     - scan flops
     - \-
     - \-
     - \-
     - \-
     - \-
     - 21,111 flops (489 more than r15), 15,548.2 um2 of netlist cells, 53.45% at the
       floorplan; rtl check 6 of 6 on its scan database under the default draw and --seed 3
       (r16_release_1_1.rst)
   * - r16
     - 716c93c from an empty build (``make signoff``, THREADS=8); 8fc7c0c from the ECO stage
     - final database; release 1.1 (r16_release_1_1.rst)
     - +12.8 after the tree's repair; +9.1 after global-route repair (-100.6 before it); -67.0
       after detailed route; +5.9 after the ECO's apply and its second pass of swaps
     - 0 after global-route repair
     - +20.3 SS, +11.6 FF after repair; +20.4 SS, +12.7 FF after global-route repair; -5.5 FF
       after detailed route, +5.0 FF after the ECO stages (+19.4 SS)
     - 0
     - 0 router violations (5,045 s at 8 threads); 0 markers after the ECO's apply (3,290 s)
     - 119,051 cells and 21,111 flops synthesized; 1,339,891 um of global route, M2 35.31%; the
       ECO chose 920 swaps, 4 splits and 1 scan delay cell, the second pass none; 55.61% and
       19,053.2 um2 in the final database

Sign-off runs
-------------

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Groups
     - Verdict
     - Figures
   * - s01
     - e57af96
     - lock, design, bench, mutants
     - SIGNOFF PARTIAL, all four passed
     - bench_iteration_cycles 4,360, five mutant survivors
   * - s02
     - 0626c4e
     - lock, design, bench, mutants, coverage
     - SIGNOFF PARTIAL, all five passed
     - bench_iteration_cycles 4,362; lines 97.9%, branches 96.1%; mutants 90%, control mutants 95%
   * - s03
     - 0e3449c, run f2
     - all, on the routed GDS, func and shift at SS, TT and FF
     - SIGNOFF FAIL: 20 passed; failed rtl, routing, drc, lvs, clocks, electrical, constrained; slack open; N/A frozen, antenna, rebuilt, levels, faults, record
     - 86,052 timed endpoints, 1,172,550 um of wire; every failure in signoff/pending
   * - s04
     - f2 with the ECO stage that keeps the router's patches
     - routing, drc
     - both pass their checks; each failed only on its now-empty pending row, which is removed
     - \-
   * - s05
     - e2074ae, run f6
     - all (stopped with the machine in the exceptions check)
     - no verdict; lvs and rtl passed every item; electrical and shift-mode slack failed
     - see ``f6_closure.rst``
   * - s06
     - 3267fda, run f7
     - all, with --record
     - SIGNOFF FAIL: 24 passed; clocks and constrained failed only on stale pending rows (since removed); slack and electrical open
     - shift hold -101.7 ps SS; slew 26/27/93 pins over 0.32 ns at SS/TT/FF; see ``f7_closure.rst``
   * - s07
     - f7's database, shift constraints with the SRAM exception
     - slack, parasitics, corners
     - SIGNOFF PARTIAL, slack open
     - shift hold -20.4 ps SS (scan inputs), -46.6 ps FF (gate copies' ENA from the port clock)
   * - s08
     - f7's database, 882fc7d constraints
     - slack, exceptions, sdc, constrained
     - SIGNOFF PARTIAL, slack open, the rest passed
     - shift hold -20.4 ps SS, -19.8 ps FF, only on the scan inputs' first hops; constrained 19 of 19, sdc 21 of 21, exceptions 3 of 3
   * - s09
     - 99ac7c7
     - design, bench, coverage, mutants
     - SIGNOFF PARTIAL, all four passed
     - bench 15 of 15, three survivors as in s06
   * - s10
     - ca993f0
     - design, bench, coverage, mutants
     - SIGNOFF PARTIAL, all four passed
     - bench 15 of 15, bench_iteration_cycles 4,362, three survivors as in s06
   * - s11
     - ca993f0, run f8
     - timing, structure, equiv, rtl, crossings
     - structure, equiv, crossings, parasitics, corners passed; slack passed every item (failed on its stale row); electrical open; rtl failed
     - slew 2/3/6 pins over at SS/TT/FF, worst 0.3497 ns; rtl 2,432 of 20,605 registers
   * - s12
     - ca993f0, run f8
     - gatesim
     - SIGNOFF PARTIAL, passed
     - 22 of 22
   * - s13
     - 9e08f6f, run f9 (``make signoff``, -j 10, --record)
     - every check
     - SIGNOFF FAIL: 25 passed; clocks and electrical failed only on their stale pending rows (removed); rtl open
     - slack 36 of 36, routing 5 of 5, drc 3 of 3, lvs 7 of 7, ir 2 of 2 (2.10% / 2.17%); rtl 2,432 of 20,605 registers
   * - s14
     - cbccf56, run f11 (``make signoff``, -j 10, --record)
     - every check
     - SIGNOFF FAIL: 27 passed; rtl failed only on its stale pending row (removed); own checks: utilization 55.46%
     - every item of every check passed; slack 36 of 36, clocks 16 of 16, ir 2.32%
   * - s15
     - cbccf56, run f11 (``--release``, -j 5)
     - every check and the release bars
     - SIGNOFF FAIL: 28 passed (record 21 of 21); rtl failed only on its stale pending row
     - every item of every check passed
   * - s16
     - 5d043a0, run f11 (``make signoff``, -j 10, --record)
     - every check
     - SIGNOFF PASS: 28 passed (6,565 s with the own checks); own checks: utilization 55.46% failed, so make signoff ended SIGN-OFF FAILED: own-checks
     - every item of every check passed; rtl 6 of 6
   * - s17
     - 5d043a0, run f11 (``--release``, -j 5)
     - every check and the release bars
     - SIGNOFF PASS: 29 passed (record included), 6,436 s
     - every item of every check passed; release bars met
   * - s18
     - 6b788bd, run f12 (-j 10, --record)
     - every check
     - no verdict: stopped with the machine after about 66 minutes; it recorded nothing
     - lock, size, structure, design, bench, grid, placement, drc, power, lvs and corners had
       passed; its timing reports read setup -3.9 ps at SS (func) and hold -7.2 ps at FF
       (shift, ``scan_in[2]`` to its chain's first flop); see ``f12_tree_area.rst``
   * - s19
     - 4629878, run f13 (``make signoff``, -j 10, --record)
     - every check
     - SIGNOFF FAIL: the ECO apply had stopped, so there was no final database and every
       check that reads it ended in error
     - design 14 of 14, size 2 of 2, bench 15 of 15, coverage 3 of 3, mutants 2 of 2 (the same
       three survivors); its 7 figures in runs/signoff.csv of that checkout were not kept
   * - s20
     - c815065, run r15 (``make signoff``, -j 12, --record)
     - every check
     - SIGNOFF FAIL: 25 passed; failed rtl, electrical
     - slew 13 pins of one net at FF, worst 0.3241 ns; rtl 2,455 of 20,607 registers; slack 36
       of 36, gatesim 24 of 24, equiv 6 of 6 (r15_repaired_rtl.rst)
   * - s21
     - c815065 RTL, r15's stage databases in turn (``--only rtl``)
     - rtl
     - SIGNOFF PARTIAL: passed on 2_floorplan and 4_cts, failed on 3_scan, 3_place_global,
       3_place_detail, 4_repair and every later stage
     - on 3_scan: failed under the default draw, --seed 3 and --seed 4, proved every point
       under --seed 2 (r16_release_1_1.rst)
   * - s22
     - 716c93c, run k1's scan database (``--only rtl``)
     - rtl
     - SIGNOFF PARTIAL, passed under the default draw and --seed 3
     - 6 of 6, 184 s and 180 s
   * - s23
     - 716c93c, r16's databases as written (``--only rtl``)
     - rtl
     - SIGNOFF PARTIAL, passed on 3_place_detail (also --seed 3), 4_repair and 5_route_global
     - 6 of 6 each, 214 to 258 s
   * - s24
     - 8fc7c0c, run r16 (``make signoff``, -j 12, --record)
     - every check
     - SIGNOFF PASS: 27 passed (lock N/A in the clone); own checks: utilization 55.61% failed,
       the rest passed, so make signoff ended SIGN-OFF FAILED: own-checks
     - every item of every check passed; rtl 6 of 6, slack 36 of 36, electrical 13 of 13, ir
       2.07%; setup +5.9 ps SS, hold +5.0 ps FF
   * - s25
     - 8fc7c0c, run r16 (``--release``, -j 4)
     - every check and the release bars
     - SIGNOFF PASS: 28 passed, record 21 of 21 (lock N/A in the clone), 8,434 s
     - every item of every check passed; release bars met

The regression g01 (``make regress`` at commit 5c1ca60) decoded
the 102 cases of ``model/regress.py`` (both graphs, all 51 lifting sizes, four transport
blocks each at fit:1 to fit:4, so G = 1 to 4) and passed all 408 code blocks bit-exactly. Four
D = 1 cases at one group (BG1 Z = 26 to 32, S = 4) took up to 15.5 cycles an iteration more
than the cycle model with ALLOW = 8, which is why ALLOW now resets to 9.
The regression g02 (``make regress`` at commit 716c93c, the RTL of release 1.1) decoded the
same 102 cases with 0 failures.

Records
-------

- ``r01_first_synthesis.rst``: cell count, lane count and the first timing picture.
- ``r02_first_placement.rst``: the static settings' fan-out and the first RTL fixes.
- ``r05_second_round.rst``: the second round of path fixes and the state stream's read enable.
- ``r07_state_stream.rst``: the placement of the current RTL and the paths still open.
- ``p1_clock_tree_and_route.rst``: the clock tree, hold repair and routing of the first netlist.
- ``f2_frozen_rtl.rst``: the frozen RTL through placement, the tree, repair and global route.
- ``r09_setup_rtl.rst``: carry count copies in the state stream, and why the row state split waits.
- ``f5_closure.rst``: runs f3 to f5, the sign-off misses of f2 worked through by class.
- ``f6_closure.rst``: placement timed in functional mode, clock gates without a tree below
  them, the first detailed route since f2 and the ECO stage's threshold swaps.
- ``f7_closure.rst``: f6 rebuilt with scan_en out of hold repair, experiment x1, the slew
  that the estimate misses, extracted skew and idle power.
- ``f8_closure.rst``: shift hold on f7 (s07, s08), the engine clock gate, runs f8v1 and f8,
  experiment x2.
- ``f9_closure.rst``: f8 rebuilt from an empty build, the rtl check traced stage by stage
  (t10), the synchronizer's clock pin (t9), and the ECO stage's load splits.
- ``f11_closure.rst``: f11 from an empty build, the engine gate enable's clock pin, where the
  utilization goes, the models' output arcs traced, sign-off s14 and release run s15, views.
- ``f12_tree_area.rst``: the area by stage of f11, shared leaf padding, the scan order by
  tree and the experiments t12 to t15, e1, e2 and e4.
- ``f13_release_candidate.rst``: f13 from an empty build of 4629878 to detailed route, its
  ECO stage's two routes (DRT-1231, then 93 markers) and experiment e6, and t16 (output port
  buffers at their pins, at the repair stage only).
- ``r15_repaired_rtl.rst``: the repaired RTL through the flow, the tree builder's unclocked
  sinks (f15), and r15, ``make signoff`` from a clean checkout.
- ``r16_release_1_1.rst``: the rtl check of r15 traced stage by stage and by draw, experiment
  k1 (every register kept), and r16, release 1.1's ``make signoff`` from a clean checkout.
- ``bench_slow_rates.rst``: the bench with clk at the one- and two-group rates and following
  ``pwr_target``, on the frozen and the repaired RTL, and the faults that its new checks caught.
