Runs f15 and r15: the repaired RTL
==================================

Run f15 took the repaired RTL (ea0c409) from an empty build of a clean clone with `make
final THREADS=8`. Synthesis gave 16,676.1 um2 of cells with 20,622 scan flops (53.00% at the
floorplan, the outline held), 19.2 um2 more than the release 1.0 netlist, for the drain's
levels, their synchronizers and the sequence's busy register. Global placement read setup
-150.0 ps at SS (102 endpoints) and detailed placement +30.3 ps.

The tree stage then stopped while reordering scan chain 3::

    Error: 4_cts.tcl, 663 invalid command name "NULL"

A debug run of the stage on f15's placed database counted the clock pins without a net after
each step. There were none before ``clock_tree_synthesis`` and two after it, the core reset
synchronizer's first stage and a clone of a Q FIFO octet's gate::

    DEBUG before_enable: 0 NULL CLK
    DEBUG after_cts: 2 NULL CLK {u_reset_sync.stage1$_DFF_P_} {...entry\[5\].octet\[1\].u_gate.u_icg_clone_6}

Each shared its point with another clock sink: the stage moves the synchronizer's first stage
onto its second (210.7 um in f15), and a clone is placed at the mean of its cluster, which
for a cluster of one is its sink. With both moved one row up before the tree builder, the
count stayed 0 and the stage ran through the scan reordering (eight chains of 2,577 to 2,578
flops). The stage now does that for every clock sink that shares its point (fb68555), and
stops with the names if the builder still leaves a clock pin without a net. On f15's placed
database without the move, that check stopped the stage as it must::

    Error: 4_cts_nonudge.tcl, 235 CTS: 2 clock pins left without a net by the tree builder: ...

f15 was started again from the tree with that commit, and once more from synthesis when the
bench's shift-table probe found the table written in the first cycle of a core reset
(62a1968). After the tree it read insertion 558.8 to 608.2 ps and skew 49.4 ps at SS on the
placement estimate. It was stopped in its repair stage, because the flow's inputs were then
final and a run from a clean checkout of them could go on to sign-off as `make signoff`.
That run is r15.

Run r15
-------

`make signoff THREADS=8 PYTHON=... SIGNOFF_CONFIG="signoff/ldpc_engine.toml -j 12 --record"`
in a clean clone of c815065 with an empty build, started at 02:10 UTC.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Stage
     - Setup at SS (ps)
     - Hold (ps)
   * - detailed placement
     - +30.3
     - \-
   * - tree, before repair (estimate)
     - -218.8
     - -44.9 SS, -41.4 FF
   * - after repair
     - +18.4
     - +27.8 SS, +10.6 FF
   * - global route, before repair
     - -84.6 (TNS -11.5 ns)
     - +25.0 SS, -0.5 FF
   * - after global-route repair
     - -4.0 (one endpoint)
     - +34.9 SS, +13.6 FF

Global route ended without overflow (M2 34.72%, M3 29.81%, 1,321,126 um; f14 1,335,018 um),
with insertion 572.7 to 623.5 ps and skew 50.7 ps at SS on the estimate. f14 read -14.1 ps
after its global-route repair and mended it in the ECO stages, so detailed routing went ahead.

Detailed routing took 5,169 s at 8 threads (about 37 GB) and ended with 0 violations
(38,455 after the first pass, 2,176 after the second). On the flow's extraction the ECO
stage's choice read::

    TIMING before the ECO (5_route) at SS: setup WNS -38.9 ps, TNS -1504.1 ps, hold WNS 15.7 ps, TNS 0.0 ps
    TIMING before the ECO (5_route) at FF: setup WNS 209.7 ps, TNS 0.0 ps, hold WNS -2.8 ps, TNS -6.0 ps
    ECO 757 cells swapped; setup WNS 5.1 ps, hold WNS 5.3 ps with the same parasitics
    TIMING after the swaps at FF: setup WNS 209.7 ps, TNS 0.0 ps, hold WNS 4.2 ps, TNS 0.0 ps

with 6 nets split and 5 scan inputs behind a delay cell. The apply, its marker rounds, the
second pass of swaps, the final stage and the sign-off follow in the same `make signoff`.

The apply routed the six splits and five scan delay cells again with 0 markers left (3,257
s at 8 threads), so the marker stage had nothing to do (57 s). The second pass swapped 28
cells. The final database reads, on the flow's extraction::

    TIMING after the ECO at SS: setup WNS 6.9 ps, TNS 0.0 ps, hold WNS 15.4 ps, TNS 0.0 ps
    TIMING after the ECO at FF: setup WNS 209.7 ps, TNS 0.0 ps, hold WNS 3.8 ps, TNS 0.0 ps
    ECO slew after the ECO at SS: 0 pins over their limit
    ECO slew after the ECO at FF: 13 pins over their limit

The 13 pins (320.2 to 324.1 ps against 320 ps) are loads of one net, a BUFx10 with 116
loads, which the ECO's choice kept off its splits because its loads had 26.2 ps of setup
slack, under the 30 ps a split must leave::

    ECO split kept off net30476: 26.2 ps of setup slack at its loads

Sign-off holds the same limit at every corner, so its electrical check may fail on them. The
ECO now splits a net with a pin over the limit whatever the slack at its loads (35a599f).
Its choice stage, run again on r15's routed database at 4 threads, split that net (83 of 116
loads behind a new BUFx10) with the same 757 swaps. The effect on setup after the apply's
route and extraction is not measured yet; r15 itself ran without that commit.

Sign-off
--------

The sign-off of r15 (``-j 12 --record``) started after the final stage at about 06:02 UTC.
By 07:20 UTC these checks had ended:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Check
     - Result
   * - size, structure, design, grid, placement, macros, power, lvs, crossings, parasitics, corners
     - pass (crossings 8 of 8 with the drain's two levels)
   * - bench, coverage, equiv, gatesim, mutants
     - pass: bench 16 of 16 (59 s of runs), gatesim 24 of 24, equiv 6 of 6, mutants 2 of 2
   * - drc, slack, ir
     - pass: drc 3 of 3, slack 36 of 36, ir 2 of 2 (ended at 07:41 UTC)
   * - electrical
     - fail, 11 of 13: ``slew/func/FF`` and ``slew/shift/FF``, 13 pins over, worst
       ``_192928_/C`` 0.3241 ns (at most 0.32), the net that the ECO kept off its splits
   * - rtl
     - fail, 4 of 6: 2,455 of 20,607 registers' next states differ from the RTL (among the
       first unmatched, ``u_engine_control.state[0..2]`` and ``decode_start``, then most of the
       decode core behind the engine gate and the SRAM wrappers' hold registers), and the shift
       table's ``ce_in`` differs; 62 RTL registers and 11 netlist registers have no partner

The run ended at about 08:05 UTC with::

    SIGNOFF FAIL ldpc_engine (not signed off): 25 passed; failed: rtl, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

routing 5 of 5, sdc 21 of 21 and goals 3 of 3 also passed, and clocks, constrained and exceptions
passed (16 of 16, 19 of 19, 3 of 3). Its 19 figures went to runs/signoff.csv of the clone only, since the run failed;
the own checks that `make signoff` runs after it had not ended when this was written.

The rtl check passed on release 1.0's final database (f11), and gatesim and equiv pass here,
so the netlist simulates as the RTL and the synthesized netlist is equivalent to it; what
breaks the check's pairing on r15 is not traced. Its pattern resembles f8's, where the
sequence's state machine was recoded by synthesis and every register behind the engine gate
read as different (``f9_closure.rst``); the repaired RTL adds the sequence's busy register
beside that state machine and gates the table's enable with the reset. The next step is the
check on each stage's netlist, as f9 did, from the synthesized netlist on.
