Run f2: the frozen RTL to GDS
=============================

Flow scripts of commit 51a046d, with the corner list of the platform script made selectable
(no change when no corner is named), on the RTL that is frozen (see the README). The run was
made on a replaced machine from committed files only; synthesis, floorplan and every stage
were rebuilt. Threads: 12 for every OpenROAD stage. Figures are copied from the stage logs
under ``build/pnr``.

Synthesis
  116,175 cells, 15,146.4 um2 of standard cells, 20,598 flops, 10 SRAMs; 72.3% RVT, 18.9% LVT,
  8.8% SLVT. 155 s.

Floorplan
  Die 335.016 x 279.180 um, core 330.696 x 274.860 um (1.2000:1). Standard cells with scan
  16,649.8 um2, SRAMs 31,493.9 um2, core 90,895.1 um2: 52.97% utilization. 56 feed points per
  rail on M9.

Scan
  20,598 scan flops in eight chains of 2,574 or 2,575, one lockup latch (chain 0, where the
  configuration domain hands over to the core domain), four synchronizer first stages kept off
  chain ends.

Placement
  Global placement 352 s, WNS -66.9 ps (scan enable free). After detailed placement and
  setup repair: WNS -56.2 ps, TNS -2.37 ns.

Clock tree
  20,526 sinks, insertion 619.3 to 705.8 ps (median 654.0), skew 86.5 ps, 29.9 ps without the
  first and last 1% of sinks. 811 buffers left without loads by the leaf reorder were removed.

Repair after the tree (SS and FF in one session)
  Before: setup SS -341.1 ps, hold SS -72.5 ps, hold FF -71.9 ps. 142 buffers for setup,
  3,168 hold buffers. After: setup SS -145.2 ps (TNS -14.6 ns), FF +167.8 ps; hold SS +7.1 ps,
  FF +8.6 ps; skew 86.0 ps.

Global route
  No overflow after extra iterations; M2 35.6% and M3 31.0% used. Insertion 624.7 to 767.3 ps,
  skew 142.6 ps (59.7 ps without the first and last 1%). Before repair: setup SS -200.0 ps,
  hold SS -74.0 ps, FF -81.3 ps. After incremental repair: setup SS -153.6 ps (TNS -16.0 ns),
  FF +149.9 ps; hold SS +6.7 ps, FF +4.8 ps. 842 s.

Worst path after repair
  ``u_stream.carry_bits[0]`` to ``u_stream.writer[16].carry[5]``: 250 ps of placement buffers
  on the carry fan-out and two hold buffers (88 and 105 ps) on the same path, because the
  writer's carry register also takes a short path that needs hold. The hold repair, allowed
  to cost setup, put its buffers on the shared part of the cone. Not mended in this run.

Detailed route
  12 threads, 1 h 49 min; violations after the passes 4,823, 3,008, 70, then 6, 6 and 0.
  1,172,552 um of signal wire.

ECO stage
  Extracted with the kit's rules: setup SS -132.7 ps (TNS -12.9 ns), FF +146.2 ps; hold SS
  +7.9 ps, FF -15.0 ps (TNS -0.09 ns). Both beyond the -50 ps that the stage mends, so it
  copied the routed database unchanged and printed "ECO skipped". Setup came out 21 ps
  better than at global route; hold at FF lost 20 ps.

Final
  1,265,079 fillers, DEF and GDS (251 MB, the SRAMs as empty cells) at 16:49, 2 h 37 min
  after the floorplan started.

What this run decided
  The frozen RTL routes clean in under two hours at 12 threads. Setup at SS stays open by
  about 130 ps on the stream carry and write staging paths, and hold at FF by 15 ps after
  extraction, so slack is a listed miss of the frozen RTL.
  The clock skew rises by about 55 ps between the tree and global route, where the
  parasitics change from the placement estimate to the global route's; which leaves carry
  the rise was not traced.

Own checks on the final database (``make own-checks``, 4 threads)
  Scan shift through all eight chains of the final netlist: pass. Four-state reset: pass.
  SLVT 7.32% of 129,270 cells: pass. Outline 1.2000:1: pass. Utilization 55.07% (18,564.4 um2
  of cells) against 53% within 2 points: fail. Clock skew 132.4 ps over 20,516 registers at
  SS with extracted parasitics, insertion 392.9 to 525.4 ps, SRAM clock pins 433.6 to
  498.6 ps: fail. Idle power: still running when this was written.

The layout picture ``runs/layout.png`` showed this run's final database until run f6 replaced it.

Sign-off s03 (full run, 12 cores, 86 min)
  SIGNOFF FAIL: 20 checks passed; rtl, routing, drc, lvs, clocks, electrical and constrained
  failed, slack is open; frozen, antenna, rebuilt, levels, faults and record had nothing to
  judge. The routing check noted that no wire has a patch: the ECO stage wrote its database
  after extract_parasitics, which drops the router's minimum-area and enclosure patches, and
  35,069 M2 minimum-area markers follow. The ECO stage now copies the routed database when
  it changes nothing and writes before extraction when it does; the deck markers near the
  channel between the APP columns may share this cause, which is not yet shown by a rerun.
  Idle power (own check): 17.4% of full load, against 15%.

Sign-off s04 (routing and drc only, on 6_final rebuilt after the ECO stage fix, commit 7fae2b3)
  The GDS grew from 250.9 to 266.3 MB with the patches kept. routing and drc found nothing
  under their pending rows, so both rows are removed. lvs, slack and the other checks were
  not rerun on this GDS.
