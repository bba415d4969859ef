Run r16: release 1.1
====================

The rtl check on r15, traced
----------------------------

Sign-off of r15 (``runs/r15_repaired_rtl.rst``) failed its rtl check on 2,455 registers while
equiv (final netlist against the synthesized one) and gatesim passed. The check was run alone
(``signoff run <configuration> --only rtl``, its own configuration pointing ``files.odb`` at
each of r15's stage databases in turn, the RTL of c815065 unchanged)::

    stage                 default draw                     other draws
    2_floorplan           PASS 6 of 6, 299 s
    3_scan                FAIL 5 of 6, 2,432 of 20,615     --seed 2: PASS 6 of 6, 297 s, no point left unproved
                                                           --seed 3: FAIL 4 of 6; --seed 4: FAIL 5 of 6
    3_place_global        FAIL 5 of 6, 2,432
    3_place_detail        FAIL 5 of 6, 2,329 of 20,616
    4_cts                 PASS 6 of 6, 347 s               --seed 3: PASS 6 of 6
    4_repair              FAIL 5 of 6
    5_route_global        FAIL 4 of 6
    5_route               FAIL 4 of 6
    5_eco, 5_eco_swaps    FAIL 4 of 6

The 3_scan database was also checked alone on an idle machine, with the same failure, so the
result does not follow the load. The verdict follows the check's random draw: the same netlist
is proved point for point under one draw and fails under three others, and the verdict changes
between stages that change nothing in functional mode (the tree stage passes, the repair stage
after it fails). In the failing runs the check's log folder shows a second reading of the RTL
in an optimised form, in which the state machines are recoded and no longer pair with the
netlist's (synthesis keeps their encodings); its report lists that reading's points, which is
why the state registers head the list.

The failing netlists differ from the RTL in the registers that synthesis merged: r15's
synthesized netlist had 481 flops fewer than the RTL has registers, every one merged into an
equal flop. How the draw decides the pairing inside the check was not traced; keeping those
registers (experiment k1, below) removed the failures.

=====  ==========================================================================
Flops  RTL registers merged into an equal flop by synthesis in r15
=====  ==========================================================================
  352  ``saturate.flags`` and ``saturate.low`` of the 32 check-node lanes
   67  the top bits of ``r1`` to ``r5`` of the decoder's pipeline
   32  ``u_write.position_mask`` (equal to the sequence's copy)
   30  the rest: ``read_done`` of the four state banks, ``prep_start``, ``load_last[0]``,
       ``unload_last[1:0]``, bits of ``carry_bits``, ``source``, ``lane_octets``,
       ``r4_octets``, the state stream ring's ``sum`` and ``chunk``, ``write_tag`` and the
       sequencer's ``i``
=====  ==========================================================================

Release 1.0's RTL (ca993f0), synthesized by the same script, leaves the same RTL registers
without a flop of their name; f11's final database passed the check under the default draw.

Experiment k1 synthesized the same RTL with every register kept as a flop of its own (each
split to single bits and marked keep before the generic synthesis): 21,111 flops (the 481
above and 8 that drive nothing: three capture bits of state bank 4's unused SRAM outputs and
five of the table preparation's staging word), 15,548.2 um2 of netlist cells against r15's
15,211.1, 53.45% at the floorplan against 53.00%. The rtl check proved every point of its
3_scan database under the default draw (184 s) and under ``--seed 3`` (180 s), both of which
fail on r15's. Commit 716c93c makes this the synthesis of the flow, and run r16 takes it from
an empty build.

The slew miss of r15
--------------------

The 13 pins over the limit on r15's final database are loads of ``net30476`` (a BUFx10 that
the placement's repair put in, 116 loads). On r15's global-route database, with the flow's
estimate, its worst load ``_192928_/C`` read 195.8 ps, inside the 224 ps that the global-route
repair holds nets to (30% margin on 320 ps); extracted after detailed routing it read 324.1 ps,
1.65 times the estimate, beyond the 1.36 seen on f7's worst nets. The ECO stage is where the
flow mends slew on extracted parasitics, and it kept this net off its splits for the 26.2 ps of
setup slack at its loads. It now splits every net with a pin over Liberty's limit whatever that
slack (35a599f); r16 is the first run with that rule.

Run r16
-------

``make signoff THREADS=8 PYTHON=<venv with py3gpp> SIGNOFF_CONFIG="signoff/ldpc_engine.toml -j 12
--record"`` in a clean clone of 716c93c with an empty build, started at 09:58 UTC.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Stage
     - r16
     - r15 (for comparison)
   * - synthesis
     - 119,051 cells, 15,548.2 um2, 21,111 flops (SLVT 8.8%)
     - 116,360 cells, 15,211.1 um2, 20,622 flops
   * - floorplan
     - 53.45% (17,088.9 um2 with scan flops)
     - 53.00%
   * - global placement, SS
     - WNS -82.5 ps, TNS -6,420.0 ps, 210 endpoints
     - WNS -72.8 ps, TNS -1,075.2 ps, 44 endpoints
   * - detailed placement, SS
     - +31.6 ps
     - +30.3 ps
   * - tree (estimate, SS)
     - 21,036 sinks, insertion 559.6 to 599.0 ps, skew 39.5 ps (25.6 ps without the 1% tails)
     - 20,547 sinks, 558.8 to 608.2 ps, skew 49.4 ps
   * - after the tree's repair
     - setup +12.8 ps SS; hold +20.3 ps SS, +11.6 ps FF
     - +18.4 ps; +27.8 ps SS, +10.6 ps FF
   * - global route
     - no overflow, M2 35.31%, M3 30.75%, 1,339,891 um; insertion 570.7 to 625.6 ps, skew
       54.9 ps (39.5 ps without the tails)
     - no overflow, M2 34.72%, 1,321,126 um; skew 50.7 ps
   * - global route, before its repair
     - setup -100.6 ps SS (TNS -8.1 ns); hold +8.2 ps SS, -10.0 ps FF
     - -84.6 ps; +25.0 ps SS, -0.5 ps FF
   * - after global-route repair
     - setup +9.1 ps SS; hold +20.4 ps SS, +12.7 ps FF; 3 delay cells behind scan input ports
     - -4.0 ps; +34.9 ps SS, +13.6 ps FF

The rtl check, run alone on r16's databases as they were written (default draw unless named):
3_place_detail (scan chains stitched) 6 of 6 in 214 s, and under ``--seed 3`` in 215 s;
4_repair 6 of 6 in 257 s. Both stages failed on r15.

``make regress`` on 716c93c (the RTL of r16) decoded the 102 cases (both graphs, all 51 lifting
sizes, each at one to four groups) with 0 failures.

Detailed routing took 5,045 s at 8 threads (peak 39.8 GB) and ended with 0 violations
(37,409 after the first pass, 4,204 after the second). On the flow's extraction it read::

    TIMING before the ECO (5_route) at SS: setup WNS -67.0 ps, TNS -1066.6 ps, hold WNS 0.1 ps, TNS 0.0 ps
    TIMING before the ECO (5_route) at FF: setup WNS 213.0 ps, TNS 0.0 ps, hold WNS -5.5 ps, TNS -6.8 ps

The worst endpoint, ``u_ldpc_decoder.capture[51]``, is launched by APP bank 2's ``read_done``
through its select tree (two BUFx5 with 51 and 62 loads) and two long output nets near the
capture register (13.1 fF and 16.6 fF, 156 and 261 ps of slew); its launch clock arrives at
562.4 ps and its capture clock at 462.3 ps. The ECO stage skipped the run, since its limit was
-50 ps, so the first pass of r16's make signoff went to its swaps stage unchanged and was
stopped there. The limit is now -80 ps (8fc7c0c), and r16's ECO stages were run again in the
same clone at that commit, the stages before them unchanged. The ECO's choice then read::

    ECO setup round 0: 904 cells faster, setup WNS 5.9 ps
    ECO hold round 0: 12 cells slower, hold WNS 5.9 ps, setup WNS 5.9 ps
    ECO 4 nets split
    ECO 1 scan inputs behind a delay cell, for 1 faster registers
    ECO 920 cells swapped; setup WNS 5.9 ps, hold WNS 5.9 ps with the same parasitics

The apply (3,290 s at 8 threads, peak 41.0 GB) made the 920 swaps, placed four split buffers
(BUFx16f on nets of 53, 64, 39 and 62 loads, taking 36, 40, 16 and 7 of them; the first three
drive the scan enables of the Q FIFO's clock gates) and
one HB4 delay cell on a scan input, and routed them with 0 markers left (316 after its first
pass). The marker stage had nothing to do (42 s), and the second pass of swaps found nothing to
change::

    TIMING after the ECO at SS: setup WNS 5.9 ps, TNS 0.0 ps, hold WNS 19.4 ps, TNS 0.0 ps
    TIMING after the ECO at FF: setup WNS 212.6 ps, TNS 0.0 ps, hold WNS 5.0 ps, TNS 0.0 ps
    ECO slew after the ECO at SS: 0 pins over their limit
    ECO slew after the ECO at FF: 0 pins over their limit

On the routed database before the ECO, 11 scan-enable pins of the Q FIFO's clock gates read
320.3 to 324.1 ps at FF (the skipped pass's report); the splits took them under the limit. One net (``place30982``, 15 pins at 292
to 294 ps at FF, under the limit but over the ECO's 290 ps goal) stayed unsplit for the 10.9 ps
of setup slack at its loads. The final stage took 70 s. Flow time from synthesis to the final
database was about 3 h 50 min at 8 threads, counting the ECO stages once.

The rtl check on r16's databases as written continued: 5_route_global 6 of 6 in 258 s.

Sign-off s24
------------

The sign-off of ``make signoff`` (``-j 12 --record``) started at 13:49 UTC on r16's final
database and ended at 15:50 UTC::

    PASS  rtl          6 of 6 items passed, 617 s
    PASS  gatesim      24 of 24 items passed, 2421 s
    PASS  mutants      2 of 2 items passed, 2490 s
    PASS  electrical   13 of 13 items passed, 4427 s
    PASS  slack        36 of 36 items passed, 4439 s
    PASS  ir           2 of 2 items passed, 5742 s
    PASS  clocks       16 of 16 items passed, 6594 s
    PASS  routing      5 of 5 items passed, 7212 s
    figures: ... synth_cells=1.1905e+05 cell_area_um2=19053 wire_length_um=1.0958e+06 power_mw=131.25 setup_slack_ns=0.005922 hold_slack_ns=0.005018 timed_endpoints=93116 ...
    SIGNOFF PASS ldpc_engine: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every other check passed too: size, structure, design, bench (16 of 16), coverage, placement,
equiv, lvs, crossings (8 of 8), grid, drc, power, macros, parasitics, corners, exceptions,
constrained, sdc and goals. Slack reads setup +5.9 ps at SS, +145.8 ps at TT and +213.4 ps at
FF, hold +30.0 ps at SS, +16.7 ps at TT and +5.0 ps at FF, the same in shift mode for hold;
clock skew 54.7 ps and clock pin slew 51.8 ps; static drop 2.07% (14.5 mV); power 131.2 mW,
84.6 mW of it the specification's SRAM power. The three mutant survivors are those of every run
since s02. ``runs/signoff.csv`` is this run's ``--record``. The rtl check's list of points not proved names 436 of the kept
flops (the lanes' saturation flags and lows, the top bits of ``r1`` to ``r5`` and the like) as
registers of the final netlist without a partner: the check's own reading of the RTL narrows
those duplicate bits away. Everything that reads them was proved.

Lock is not applicable in the clone, which has no copy of the specification's lock beside it;
the checkout it was cloned from passes ``signoff lock``.

Own checks, views and the release run
-------------------------------------

The own checks, run on the final database beside the sign-off: scan shift (8 chains of 2,638 to
2,639 flops, 1 lockup latch), four-state reset, SLVT 5.62% of 128,175 cells, outline 1.2000:1,
clock skew 57.7 ps at SS over 21,026 registers (insertion 517.6 to 575.3 ps; 52.1 ps at FF),
idle power 1.8% (1.179 of 64.452 mW, clock network 19.178 mW in 6,406 cells at full load) and
the pwr_ outputs (9 of 9 from one register each) pass. Utilization fails at 55.61% (19,053.2
um2 of cells: 924.1 um2 clock gates and clones, 214.8 um2 delay stages, 111.5 um2 tree buffers,
282.1 um2 hold buffers, 1,197.8 um2 repair buffers), as ``signoff/pending`` records. ``make
signoff`` ran the same checks after its sign-off with the same results and ended at 16:13 UTC
with ``SIGN-OFF FAILED: own-checks``, utilization its only failed own check.

``make views check-lef compare-liberty check-lef-fails compare-liberty-fails THREADS=2`` on the
same build: check-lef 10 of 10 (447 signal pins by edge, layer and position); compare-liberty
124 figures, setup, hold and insertion within 0.1 ps of OpenSTA without derate, late outputs
-17.9 to +13.5 ps at SS and -9.1 to +6.3 ps at FF, early outputs up to 154.3 ps below the
models' single arc at SS; both demonstrations rejected their corrupted copies.

The release run s25 (``signoff run signoff/ldpc_engine.toml --release -j 4 --out
build/signoff_release``) was started on the same build at 14:00 UTC, beside s24, and ended
with ``SIGNOFF PASS ldpc_engine: 28 passed`` after 8,434 s. Its record check compared the run's figures with
``runs/signoff.csv`` as s24 had written it.
