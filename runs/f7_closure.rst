Run f7: the f6 flow rebuilt, with scan_en left out of hold repair
================================================================

The build folder of f6 was lost with the machine, so every stage was built again from the
committed files: synthesis (116,569 cells, as f6), floorplan, power grid, scan and placement
at 8 threads. Global placement read WNS -33.1 ps (TNS -1,581.7 ps, 159 endpoints) and
detailed placement +22.1 ps, both as in f6, so the flow repeats exactly at a fixed thread
count.

CI
--

``.ci/run`` on a fresh clone of commit 9f7b99a, with HOME empty and THREADS=4, ended in
32 min 28 s with every step passed: lock N/A (no lock beside the clone), design 14 of 14,
bench 15 of 15, coverage 3 of 3, mutants 2 of 2; the flow to global placement; the early check
(placement, exceptions, constrained 19 of 19, sdc 21 of 21); the floorplan check 13 of 13.

Experiment x1: HB4xp67 stages in the leaf delay pads
-----------------------------------------------------

The leaf balancing of the tree stage pads early leaf nets with BUFx2 stages of 22 ps at SS
(0.073 um2 each). HB4xp67 in the same threshold gives 56 ps rising at SS for 0.102 um2, and
tracks BUFx2 across corners (FF over SS 0.53 for both; a chain of four ahead of an ICGx5,
OpenSTA on the kit's Liberty). x1 made each pad of HB4xp67 stages first and BUFx2 stages for
the rest, on f7's placement::

    f6   CTS 5775 delay stages toward a leaf arrival of 517.1 ps
         skew 54.5 ps (25.0 ps without the first and last 1%)
    x1   CTS 4460 delay stages (635 of them HB4xp67) toward a leaf arrival of 517.1 ps
         skew 54.9 ps (40.1 ps without the first and last 1%)

Most pads need one to three BUFx2 stages, too few for an HB4xp67, so the area fell by only
77 um2 (0.08 points of utilization), and the coarser stage put the body of the distribution
15 ps wider. x1 was stopped in its repair stage and not taken further.

f7: tree, repair and global route
---------------------------------

The flow of commit 3267fda adds two things to f6's
from the tree on: scan_en's own paths are left out of hold repair, since both sign-off modes
hold scan_en at a constant and time none of them, and slew is repaired again after each hold
repair. The tree is f6's::

    CTS 2492 clock gate clones
    TIMING clock clk at SS: 20546 sinks, insertion 489.5 to 544.0 ps, median 505.6 ps, skew 54.5 ps (25.0 ps without the first and last 1%)
    RSZ-0032 Inserted 2864 hold buffers.                                       (f6: 2,865)
    TIMING after repair at SS: setup WNS 15.3 ps, TNS 0.0 ps, hold WNS 16.8 ps, TNS 0.0 ps
    TIMING after repair at FF: setup WNS 196.2 ps, TNS 0.0 ps, hold WNS 7.2 ps, TNS 0.0 ps

so scan_en's hold buffers at the tree stage were one. Global route, 8 threads, 1,395 s::

    M2 34.79%, M3 29.01%, M4 22.44%, M5 10.93%, M6 14.42%, M7 1.91%; no overflow on any layer
    GRT-0018 Total wirelength: 1324790 um
    TIMING clock clk at SS: 20546 sinks, insertion 497.6 to 565.6 ps, median 518.9 ps, skew 67.9 ps (33.5 ps without the first and last 1%)
    TIMING after global route at SS: setup WNS -61.6 ps, TNS -5727.2 ps, hold WNS 8.4 ps, TNS 0.0 ps
    RSZ-0032 Inserted 618 hold buffers.                                        (f6: 703)
    TIMING after global route repair at SS: setup WNS 8.7 ps, TNS 0.0 ps, hold WNS 30.1 ps, TNS 0.0 ps
    TIMING after global route repair at FF: setup WNS 180.1 ps, TNS 0.0 ps, hold WNS 12.2 ps, TNS 0.0 ps

At global route 85 fewer hold buffers went in than in f6, which had put them on scan_en's
nets. The hold figures after repair leave out scan_en's paths, as sign-off does. Read on this
database with global-route parasitics (own scratch script, not committed), no pin was over
290 ps of slew at SS or FF, with scan_en free or held low.

f7: detailed route
------------------

12 threads, 1 h 39 min 49 s in the router (6,645 s for the stage), peak 40.6 GB. This
machine ran about 1.8 times slower than f6's (pass 0 took 37 min against 20.5)::

    iteration   0       1      2      3    4    5    6    7 (stubborn tiles)
    markers     38,280  4,241  2,469  34   5    4    4    0
    Total wire length = 1081783 um.   Total number of vias = 1448228.

The four markers left after iteration 4 were three M3 spacings between signal wires and
supply vias and one V4 cut spacing on a clock leaf net; the stubborn-tile iteration 7
cleared them.

f7: ECO stage
-------------

Extracted with the kit's rules, read at SS and FF, 4 threads for the stage (455 s, then 307 s
to apply)::

    TIMING after detailed route at SS: setup WNS -35.8 ps, TNS -560.1 ps, hold WNS 0.0 ps, TNS 0.0 ps
    TIMING after detailed route at FF: setup WNS 196.4 ps, TNS 0.0 ps, hold WNS -8.0 ps, TNS -42.9 ps   (scan_en free)
    ECO before: setup WNS -35.8 ps, hold WNS 1.5 ps (functional mode, SS and FF)
    ECO setup round 0: 673 cells faster, setup WNS 5.5 ps
    ECO hold round 0: 2 cells slower, hold WNS 1.5 ps, setup WNS 5.5 ps
    ECO slew round 0: 511 pins over 290 ps at SS and FF, 12 drivers faster, 148 without a swap
    ECO slew round 1: 473 pins over 290 ps at SS and FF, 9 drivers faster, 148 without a swap
    ECO slew round 2: 464 pins over 290 ps at SS and FF, 0 drivers faster, 464 without a swap
    ECO 687 cells swapped on the routed database
    TIMING after the ECO at SS: setup WNS 5.5 ps, TNS 0.0 ps, hold WNS 0.0 ps, TNS 0.0 ps

Worst endpoints after the ECO (``5_eco.timing.rpt``; functional mode)::

    setup, SS   u_ldpc_decoder.u_positions.position[26].finished_min2[0][0]/D        5.5 ps
                u_ldpc_decoder.u_positions.position[26].finished_min2[1][0]/D        5.9 ps
                u_ldpc_decoder.group[2].u_lanes.lane[1].u_lane.magnitude[0]/D        7.0 ps
    hold, FF    u_ldpc_decoder.u_stream.chunks[1]/SI                                 1.5 ps
                u_hard_decision_unload.done/SI                                       5.4 ps
                app_bank[0].u_app_ram.u_macro/wd_in[35]                              5.4 ps
    hold, SS    u_ldpc_decoder.u_positions.position[18].finished_signs[0][14]/SI    20.0 ps

The FF hold misses with scan_en free are on scan-enable pins, which neither mode times.

Slew: the extracted parasitics put 511 pins over 290 ps where the global-route estimate had
none. Two nets, read in scratch sessions (own scripts, not committed) on the global route
database with the flow's estimate and on the routed one with the kit's extraction::

    net30749 (BUFx12f SL, 93 loads)    estimate: 17.9 fF of wire, 238.8 ps at _133995_/B
                                        extracted: 17.0 fF of wire, 306.2 ps (327.7 ps in the ECO session, after its setup swaps)
    net32065 (BUFx16f SL, 36 SE pins)  estimate: 32.2 fF of wire, 247.1 ps at u_icg_clone_20/SE
                                        extracted: 38.4 fF of wire, 350.5 ps

On the first net the wire capacitance agrees and the slew still reads 28% longer extracted, so
the estimate's shortfall is mostly wire resistance. The flow's repairs aim at 20% below the
limit (256 ps) on an estimate that reads 25 to 40% short on such nets, and their drivers are
already the largest SLVT buffers, so no swap mends them: each needs its loads split before
routing, with a slew margin that covers the estimate's shortfall or an estimate calibrated to
the extraction.

f7: own checks on the final database
------------------------------------

3 threads each, beside the sign-off::

    PASS vt_share: SLVT 5.26% of 128971 cells (limit 32%), LVT 37112, RVT 85074, SLVT 6785
    FAIL utilization: 55.40% (cells 18858.5 um2, macros 31493.9 um2, core 90895.1 um2), target 53% within 2 points
    PASS outline_ratio: die 335.016 x 279.180 um, 1.2000 to 1
    FAIL clock_skew: 94.8 ps over 20536 registers of clk (limit 80 ps), insertion delay 443.9 to 538.8 ps, mean 474.5 ps,
         SRAM clock pins 448.5 to 496.2 ps, at SS, parasitics extracted
    FAIL idle_power: idle standard-cell power 23.541 mW is 34.1% of 69.100 mW at full load on four groups (limit 15%), TT, parasitics extracted

These are the first skew and idle figures read with the extraction actually loaded (41ce65e).
The skew check's arrivals, sorted (a scratch copy of the check that prints them)::

    0.1%  446.0    1%  455.2    5%  459.0    50%  473.8    95%  491.0    99%  496.8    99.9%  517.9 ps

The body is 41.6 ps wide between the 1% tails. The late end is 30 registers on seven ungated
tree leaves, clknet_leaf_266 to 272_clk_regs (516.6 to 538.8 ps), which the leaf padding
does not touch because it pads early leaves only; the early end is the decoder's data-gate
copies data_clk_clone_1, 6, 551, 3 and 552 (443.9 to 446.8 ps), 16 registers each. Extracted,
the insertion came out about 45 ps shorter than the global-route estimate (497.6 ps at the
earliest), which also moved the body.

The idle figure (34.1%) is higher than the placement-estimate readings of f5 (22.8%), since
the tree, which runs in idle, is now timed and powered with its routed wires.

Sign-off s06 on f7
------------------

``signoff run signoff/ldpc_engine.toml -j 12 --record``, started 10:22 UTC. The lines that had
come out at 11:46::

    PASS  lock, size, design, structure (1 listed latch), bench 15 of 15, coverage 3 of 3,
          equiv 6 of 6 (scan_en = 0 only), mutants 2 of 2 (three survivors), rtl 6 of 6,
          gatesim 22 of 22, grid 7 of 7, drc 3 of 3 (191 of 952 windows; 70,952 markers in 17
          rules not judged), lvs 7 of 7 (metal traced to the cells' pins; the kit has no LVS
          deck), placement 4 of 4, power 4 of 4 (SRAM power assumed), crossings 6 of 6,
          parasitics 3 of 3, corners 11 of 11, macros 11 of 11
    N/A   frozen, rebuilt, antenna
    OPEN  electrical 7 of 13: slew/func and slew/shift at SS (26 pins), TT (27) and FF (93),
          worst u_ldpc_decoder.u_fifo.entry[7].octet[3].u_gate.u_icg_clone_20/SE 0.3482 ns at FF
    OPEN  slack 33 of 36: hold/shift/SS -0.10173 ns, u_cfg_port.request_wdata[6]/QN to
          u_table_ram.u_macro/wd_in[38], 12 of 45,218 endpoints; TT -0.1106 ns (24); FF -0.11395 ns (47)

Every functional setup and hold item passed at SS, TT and FF. The shift misses run from the
port clock's registers (reached 130 ps after the pin) into the table SRAM's write data, whose
clock pin the core clock reaches at 450 ps; the shift constraints of 41ce65e drop hold only into
the D inputs of core registers, which cleared f6's 373 misses, and the SRAM is no register. The
SRAM holds no chain state, so what it takes in while shifting does not reach a scan output;
either the same exception with that reason or hold buffers on those 39 nets would mend it. Neither
was made in this run.

f7: hand-off views
------------------

``make views check-lef check-lef-fails compare-liberty compare-liberty-fails`` (3 threads) on
f7's final database: every view written; check-lef passed 10 of 10 and its corrupted copy was
rejected; compare-liberty compared 124 figures in 2 corners (``build/views/liberty_compare.txt``)
and its model without one setup arc was rejected. Excerpt, in ps, Liberty against OpenSTA without
derate::

    ss  clk       insertion_early  368.7  368.7   0.0      ff  clk  insertion_early  226.3  226.3
    ss  clk       insertion_late   475.4  475.4   0.0      ff  clk  insertion_late   314.0  314.0
    ss  hd_valid  output_early     715.8  559.5  156.2     (the model has only the late arc)
    ss  hd_last   output_late      554.8  579.5  -24.8     (not traced)
    ss  cfg_addr  setup             66.1   66.1   0.0

Setup, hold and insertion agree within 0.1 ps; the early output differences come from the
model's single late arc per output; the late shortfall on hd_last and hd_valid (up to 24.8 ps)
was not traced.

Later lines of s06::

    FAIL  constrained  19 of 20: only pending/*, "nothing fails under the pending row ldpc_engine:constrained: remove the row"
    FAIL  clocks       16 of 17: only pending/*, the same for ldpc_engine:clocks
    PASS  sdc          21 of 21

Both rows are removed. The check items of clocks include the clock-pin slew at TT, which f2
failed at 334.7 ps.
    PASS  ir           2 of 2 (SRAM power assumed, so an estimate)

The run ended at 12:37 UTC (2 h 15 min)::

    PASS  exceptions 3 of 3, routing 5 of 5, goals 3 of 3
    N/A   levels, faults, record (19 figures written to runs/signoff.csv, not compared)
    SIGNOFF FAIL ldpc_engine (not signed off): 24 passed; failed: clocks, constrained; open: slack, electrical

clocks and constrained failed only on their stale pending rows, which are removed above.
