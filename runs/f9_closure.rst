Run f9: f8 rebuilt from an empty build, the rtl check traced, and ECO load splits
==================================================================================

f9 builds every stage again from an empty ``build/`` of a fresh checkout, at commit a5c0d75
(RTL ca993f0) through detailed routing and at commit c2098e1 from the ECO stage on; the two
commits differ only in the ECO stage's scripts. Thread counts are f8's: 8 for every stage but
detailed routing, which runs at 12.

Rebuild to global route
-----------------------

Every figure to global route repeats f8's exactly::

    synthesis           116,284 cells, 15,153.8 um2, 20,619 flops
    global placement    WNS -45.2 ps, TNS -4,398.3 ps, 233 endpoints
    detailed placement  WNS +31.0 ps
    tree                skew 34.0 ps (23.3 ps without the first and last 1%), 8,503 delay stages
    repair              setup +13.3 ps SS, hold +12.8 ps SS, +9.3 ps FF
    global route        M2 35.27%, no overflow, 1,349,693 um
    after its repair    setup +6.7 ps SS, hold +16.9 ps SS, +12.7 ps FF, 7 scan-input delay cells

The first detailed route was killed by the kernel's out-of-memory handler after 25 minutes,
at 40.5 GB resident, while diagnostic sessions (below) ran beside it on the 47 GB machine. It
was started again alone at 00:18 UTC. A detailed route of this design needs the machine to
itself.

The rtl check, traced
---------------------

s11 on f8 read 2,432 of 20,605 registers as different from the RTL or without a partner,
while equiv (final netlist against the synthesised one) and gatesim passed. The check was run
alone (``--only rtl``, its own configuration pointing at each database in turn) on f9's
databases, stage by stage::

    2_floorplan (synthesised netlist)      PASS 6 of 6, 351 s
    3_scan (scan flops, chains not yet)    PASS 6 of 6, 353 s
    3_place_global                         PASS 6 of 6, 316 s
    3_place_detail, cut after stitching    FAIL 4 of 6, 2,407 of 20,606 registers, 750 s
    3_place_detail, cut after repair_design FAIL 4 of 6, the same 2,407, 738 s
    3_place_detail                         FAIL 4 of 6, the same 2,407, 736 s

So the difference starts where the scan chains are stitched and the lockup latch is added,
before any repair. The check's point list for the stitched database names as unmatched the
netlist's ``u_engine_control.state[0]`` to ``[6]`` and the RTL's ``state[0]`` to ``[2]``:
synthesis recodes the sequence's three-bit state as seven one-hot flops (and
``u_soft_bit_load.state`` likewise), and once the chains run through those flops the check
no longer pairs the recoded machine with the RTL's. Everything whose next state depends on
the sequence (the engine gate's enable, the decoder's advance and freeze registers, the SRAM
addresses) then reads as different. f7 passed with the same recoding and the same stitching;
what in f8's netlist keeps the check from pairing the machine after stitching was not traced
further.

Experiment t10 synthesised the same RTL with the state machines kept as written
(``synth -nofsm``): 115,991 cells, 20,614 flops (five fewer), 15,157.4 um2, global placement
WNS -43.7 ps (f9 -45.2). The rtl check on its database cut after stitching passed 6 of 6 in
252 s. Keeping the encodings is therefore the fix; it changes the netlist, so it needs a full
run, which did not fit beside f9's detailed route and sign-off in this session. It is not
committed: the committed flow stays the one that built f9.

The synchronizer's clock pin
----------------------------

s11 on f8 read 78.9 ps of clock slew at TT on ``u_reset_sync.stage1`` (limit 60 ps). On f9's
tree database the pin hangs on ``net32798`` with ``engine_on``, driven by ``wire32798``
(BUFx12f, SLVT) at (167.2, 104.0) um, a buffer that the tree builder's clock-net repair put
on a leaf of the free trunk; the stage itself sits at (166.9, 213.8) um, 110 um away, because
global placement pulled it toward the rst_n pin on the north edge (pin buffer at 275.7 um)
while its second stage sits at (163.4, 53.2) um. Estimated at SS, the pin read 91.0 ps, the
worst register clock pin of the design.

Experiment t9 ran f9's tree stage with each synchronizer's first stage moved beside its second
before the tree (only the core reset synchronizer was more than 10 um apart: 164.2 um). The
stage then sat on a leaf of eight registers at 17.4 ps and ``engine_on`` at 9.0 ps (SS,
estimated), but the tree came out different as a whole: insertion 571.9 to 615.7 ps (f9
556.6 to 590.6 ps) and skew 43.8 ps against 34.0 ps, with the same 23.3 ps between the 1%
tails. With extraction adding about 30 ps to the tree's skew in f8 (63.8 ps), that leaves too
little of the 80 ps limit to take without a run of its own, so f9 keeps f8's tree and the ECO
stage mends the pin instead (below). The move stays the better fix at the cause for a run that
rebuilds the tree.

ECO stage: load splits and clock pins
-------------------------------------

f8's ECO stage could only swap threshold flavours, which moves no wire. It left 41 pins over
its 290 ps goal after the swaps, on scan_en nets into the Q FIFO gate copies driven by the
largest SLVT buffers, and sign-off read 2/3/6 of them over 0.32 ns at SS/TT/FF. The stage now
also:

- reads TT besides SS and FF;
- moves the far loads of a net still over the goal after the swaps (every load nearer to the
  centre of the pins over it than to the driver) behind a new buffer of the driver's kind at
  their centre, unless the net's loads have under 30 ps of setup slack in functional mode;
- gives a register clock pin over 55 ps at TT a BUFx4 of its own, split off its leaf net the
  same way (SRAM clock pins and clock gates are left alone);
- places the new buffers with every other cell locked, destroys the touched nets' wires,
  routes them again by incremental global route and detailed route, and reports the slew
  against Liberty's limits after extraction.

A draft of this code ran on f9's global-route database with estimated parasitics and lowered
goals: it placed and globally routed 19 splits, ``u_reset_sync.stage1`` among them (behind its
own BUFx4 at the pin). That test did not detailed-route.

f9: detailed route, ECO and final
---------------------------------

Detailed route alone at 12 threads took 2,948 s (f8: 6,167 s with other sessions beside it),
with the same markers pass by pass as f8 (39,193, 4,274, 2,466, 37, 1, 1, 0). The ECO stage::

    TIMING after detailed route at SS: setup WNS -40.6 ps, TNS -899.6 ps, hold WNS 6.3 ps
    TIMING after detailed route at FF: setup WNS 178.3 ps, hold WNS 1.6 ps
    ECO setup round 0: 762 cells faster, setup WNS 5.3 ps
    ECO slew round 2: 41 pins over 290 ps at SS and FF, 0 drivers faster, 41 without a swap
    ECO clock pin over 55.0 ps at TT: u_reset_sync.stage1$_DFF_P_/CLK, 81.564873 ps at the slowest corner, net net32798
    ECO split net32245: 28 of 70 loads behind a new BUFx16f_ASAP7_75t_SL at (113.1, 109.4) um
    ECO split net32529: 19 of 33 loads behind a new BUFx16f_ASAP7_75t_SL at (209.1, 71.8) um
    ECO split net32798: 1 of 2 loads behind a new BUFx4_ASAP7_75t_L at (167.0, 214.0) um
    ECO 769 cells swapped; setup WNS 5.3 ps, hold WNS 1.6 ps with the same parasitics
    ECO placed eco_split_237391 at (218.2, 64.8) um          (9 um east, 7 um south of its aim)
    ECO 3 nets split and routed again                         (detailed route: 174, 53, 52, 2, 2, 0 markers)
    TIMING after the ECO at SS: setup WNS 4.6 ps, TNS 0.0 ps, hold WNS 6.3 ps, TNS 0.0 ps
    TIMING after the ECO at FF: setup WNS 177.7 ps, TNS 0.0 ps, hold WNS 1.3 ps, TNS 0.0 ps
    ECO slew after the ECO at SS: 0 pins over their limit
    ECO slew after the ECO at FF: 0 pins over their limit

The two split nets are the scan_en nets of f8's slew misses. The apply session took 2,799 s:
the detailed route, though only three nets had lost their wires, went over the whole die
(first pass 18 minutes, 40.98 GB at its peak), so it too needs the machine to itself. The
final stage and GDS took 60 s and about a minute.

The first ``make signoff`` on f9 was stopped after seven minutes: the target ran the sign-off
without the model's vectors, which a clean checkout does not have, so design (files), bench,
coverage and gatesim failed on the missing ``build/vectors``. The target now builds them
first (commit 9e08f6f), and the run was started again at 02:16 UTC.

f9: own checks
--------------

Run on f9's final database in a folder of their own while the sign-off ran::

    PASS scan_shift: 8 chains of 2577 to 2578 flops, 20619 scan flops, 1 lockup latches, 2866 cycles at 5 ns
    PASS reset_x: no X or Z on sb_ready, hd_valid, hd_last, pwr_*, cfg_ack or scan_out after reset
    PASS vt_share: SLVT 5.30% of 133005 cells (limit 32%)
    FAIL utilization: 55.81% (cells 19236.4 um2, macros 31493.9 um2, core 90895.1 um2), target 53% within 2 points
    PASS outline_ratio: die 335.016 x 279.180 um, 1.2000 to 1
    FAIL clock_skew: 88.4 ps over 20537 registers of clk (limit 80 ps), insertion delay 505.2 to 593.7 ps, mean 536.9 ps, SRAM clock pins 505.7 to 558.8 ps, at SS, parasitics extracted
         latest u_reset_sync.stage1$_DFF_P_/CLK 593.7 ps
    PASS idle_power: idle standard-cell power 2.145 mW is 2.9% of 74.312 mW at full load on four groups (limit 15%), TT, parasitics extracted

The skew fails on one register: the ECO's BUFx4 mended the synchronizer's clock-pin slew but
made it the latest register of the block, 25 ps after f8's latest (568.4 ps). The buffer adds
its own delay to a branch that already arrived late through the long wire. The fix at the
cause is f10's (below), which puts the stage on an ordinary leaf.

Run f10: both fixes at the cause, to global route
-------------------------------------------------

f10 is commit 15f6f75 (synthesis with -nofsm, the synchronizer move at the tree stage), built
from synthesis in its own folder at 4 threads while f9's sign-off ran, and stopped after global
route: its detailed route needs the machine alone (above)::

    synthesis           115,991 cells, 15,157.4 um2, 20,614 flops
    global placement    WNS -43.7 ps, TNS -3,543.4 ps, 204 endpoints
    detailed placement  WNS +30.8 ps
    tree                CTS u_reset_sync.stage1$_DFF_P_: moved 84.1 um to its second stage
                        skew 36.5 ps (24.2 ps without the first and last 1%), insertion 555.9 to 592.4 ps
    repair              setup +17.7 ps SS, hold +17.4 ps SS, +8.1 ps FF
    global route        1,344,203 um; clock insertion 567.7 to 680.4 ps, skew 112.7 ps (31.3 ps without the 1% tails)
                        setup -104.7 ps SS before repair, +0.8 ps after it; hold +19.1 ps SS, +7.3 ps FF; 6 scan-input delay cells

The rtl check passed 6 of 6 on f10's tree database (scan chains stitched, tree built, 306 s)
and on its global-route database after repair (250 s), where f9's fail. At global route the skew is not met: seven registers of the decode core arrive
between 666 and 680 ps, for example ``u_ldpc_decoder.r1[17]`` on ``clknet_leaf_218_engine_clk_regs``,
whose BUFx8 at (218.2, 89.1) um drives three registers, this one 44 um away at a clock slew of
66 ps, behind BUFx2 delay stages that already arrive at 629 ps. The leaf balancing padded that
leaf on placement estimates, and the routed wire to the far register adds the rest. This has
to be mended in the tree stage (a leaf's registers within a span that the estimate holds to)
before f10 is routed.

Sign-off s13: ``make signoff`` on f9
------------------------------------

``make signoff THREADS=8 PYTHON=<venv with py3gpp> SIGNOFF_CONFIG="signoff/ldpc_engine.toml -j 10 --record"``
in the checkout whose build began empty this session, at commit 9e08f6f (the flow's stages
were up to date, so it wrote the vectors and ran the sign-off and the own checks), started
02:16 UTC::

    PASS lock 2/2, size 2/2, structure 7/7, design 14/14, bench 15/15, coverage 3/3, equiv 6/6,
         placement 4/4, grid 7/7, gatesim 22/22, mutants 2/2, power 4/4, crossings 6/6,
         parasitics 3/3, corners 11/11, slack 36/36, lvs 7/7, drc 3/3, ir 2/2, macros 11/11,
         exceptions 3/3, constrained 19/19, sdc 21/21, routing 5/5 (4,953 s), goals 3/3
    FAIL electrical 13 of 14: nothing fails under the pending row ldpc_engine:electrical: remove the row
    FAIL clocks 16 of 17: nothing fails under the pending row ldpc_engine:clocks: remove the row
    OPEN rtl 5 of 6: 2,432 of 20,605 registers' next states differ from the RTL
    figures: setup_slack_ns=0.005173 hold_slack_ns=0.00126 power_mw=138.43 cell_area_um2=19236 wire_length_um=1.1023e+06
    SIGNOFF FAIL ldpc_engine (not signed off): 25 passed; failed: clocks, electrical; open: rtl

Every item of electrical and clocks passed; both failed only on their pending rows, which are
removed, so the same results give SIGNOFF OPEN on rtl, not PASS. The static drop read 2.10%
on VDD and 2.17% on VSS. ``runs/signoff.csv`` is this run's ``--record``. The own checks that
the target runs after the sign-off gave the figures above (utilization and clock skew fail),
and the target ended after 8,034 s with ``SIGN-OFF FAILED: signoff own-checks``.

Experiment t11: leaf clusters held to 30 um
-------------------------------------------

t11 ran f10's tree, repair and global route again from f10's placement, with the builder's
register clusters held to 30 um (``-sink_clustering_max_diameter 30``, as the macro clusters
already were), at 4 threads::

    tree                skew 40.3 ps (25.2 ps without the first and last 1%), insertion 554.3 to 594.6 ps
    repair              setup +8.9 ps SS, hold +13.4 ps SS, +8.1 ps FF
    global route        skew 54.9 ps (36.8 ps without the 1% tails), insertion 564.9 to 619.9 ps
                        setup -70.5 ps SS before repair, +1.1 ps after it; hold +18.7 ps SS, +7.3 ps FF

The late leaf is gone and the skew at global route is back near f9's (50.7 ps). The setting is
committed together with this record, so the next run, f11, is f10's commit with
it: synthesis that keeps the state encodings, the synchronizer beside its second stage, and
leaf clusters within 30 um, to be routed alone, extracted and signed off.
