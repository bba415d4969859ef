Run f8: the engine clock gate, and shift hold on f7
===================================================

Shift-mode hold on f7 (sign-off s07 and s08)
--------------------------------------------

s06 left shift-mode hold open on f7's final database. The shift constraints already drop hold
from the port clock into the core clock's D inputs, since every scan flop loads its scan
input in shift. s07 (slack, parasitics, corners; 4 threads, 42 min) added the SRAMs' inputs
to that exception, because the SRAMs hold no chain state. It read::

    fail hold/shift/SS: -0.020354 ns, scan_in[2] to u_ldpc_decoder.u_positions.position[2].sum_signs[14]$_DFFE_PP_/SI; 4 of 45218 endpoints miss
    fail hold/shift/TT: -0.023624 ns, u_cfg_port.request_we$_DFF_P_/QN to u_register_file.u_config_gate.u_icg_clone_23/ENA; 15 of 45218 endpoints miss
    fail hold/shift/FF: -0.04661 ns, u_cfg_port.request_we$_DFF_P_/QN to u_register_file.u_config_gate.u_icg_clone_23/ENA; 38 of 45218 endpoints miss

so the table SRAM's write data (-114.0 ps at FF in s06) passed, and two kinds of miss were
left. The register file's gate copies take the port's write strobe on their ENA pins, which
decide nothing in shift, since every gate is held open by its test enable. That exception was
added too, and s08 (slack, exceptions, sdc, constrained) read::

    fail hold/shift/SS: -0.020354 ns, scan_in[2] to ...position[2].sum_signs[14]$_DFFE_PP_/SI; 4 of 45214 endpoints miss
    fail hold/shift/TT: -0.019491 ns, scan_in[2] to the same flop; 5 of 45214 endpoints miss
    fail hold/shift/FF: -0.019847 ns, scan_in[2] to the same flop; 6 of 45214 endpoints miss
    PASS  constrained  19 of 19 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          21 of 21 items passed

The rest are the scan input ports' hops to the first flop of chains 2 to 5, which shift mode
times against the core clock's mean arrival. The functional constraints drop those ports, so
the flow never repaired them. From f8 on, global-route repair times them for hold as well.

The engine clock gate
---------------------

Idle power was 34.1% of full load on f7 (limit 15%), because every clock gate sat at its
leaves and the whole tree ran while idle. The RTL now has one gate at the root,
``u_engine_gate``, whose output clocks the slack calculation, the table preparation, the
decode core, the APP banks and the state SRAMs: 19,405 of 20,547 clock sinks. The register
port, descriptor intake, sequence, gating sequencer, stream ports and shift-table SRAM stay
on ``clk``. Two reviews (design_review EG-1 to EG-3) compared the gated top against the
ungated one in lockstep on every bench run and found no functional fault. Bench, ``make
regress`` (102 cases) and the mutant check (the same three survivors) pass on both versions.

The tree stage builds one tree below the gate and one below a BUFx12 for the free units, and
pads the earlier trunk with BUFx2 stages until the mean arrivals of their registers agree.
The builder moves each trunk's driver to the middle of its sinks, which an experiment on f8v1's
placement showed (gate placed at 164.5, 274.0 um, found at 166.6, 141.0 um after the tree).

Run f8v1, the combinational enable
----------------------------------

The first version enabled the gate with ``reset | busy``. At the tree::

    CTS trunks: 19405 registers behind the engine gate at 541.6 ps, 1141 on the free trunk at 423.9 ps
    CTS trunks: 19405 registers behind the engine gate at 541.1 ps, 1141 on the free trunk at 517.2 ps
    TIMING clock clk at SS: 20546 sinks, insertion 560.6 to 594.8 ps, median 573.7 ps, skew 34.2 ps (24.6 ps without the first and last 1%)
    u_engine_gate.u_icg/ENA (ICGx5_ASAP7_75t_R)  912.1 1371.4 -459.3 (VIOLATED)

The enable came from the reset synchronizer and the sequence registers about 100 um from the
gate, launched at the end of the tree (583 ps) against a gate clocked at 119 ps with a setup
time of 134 ps, over three buffers and an INVx1 driving a long wire. Repair could not win
460 ps, so the enable became a register of its own, loaded one cycle ahead through the take,
and the tree stage moves it beside the gate. The idle power check on f8v1's tree database
(placement parasitics) read::

    PASS idle_power: idle standard-cell power 2.051 mW is 2.9% of 71.021 mW at full load on four groups (limit 15%), TT, parasitics estimated from placement, in 4_cts.odb

f8: tree
--------

Commit ca993f0 (RTL) with the flow of this record. Synthesis 4 min, global placement
WNS -45.2 ps (TNS -4,398.3 ps, 233 endpoints; f7 -33.1 ps), detailed placement +31.0 ps. The
builder cloned the free trunk's buffer for the table SRAM, so the trunk balancing follows
every copy::

    CTS engine gate enable: _209756_ (INVx1_ASAP7_75t_R), engine_on$_DFF_P_ (SDFHx1_ASAP7_75t_L) moved to the middle of the gate's sinks
    CTS trunks: 19405 registers behind the engine gate at 534.1 ps, 1142 on the free trunk at 424.7 ps
    CTS trunks: 19405 registers behind the engine gate at 534.1 ps, 1142 on the free trunk at 498.8 ps
    CTS 8503 delay stages toward a leaf arrival of 581.5 ps
    TIMING clock clk at SS: 20547 sinks, insertion 556.6 to 590.6 ps, median 570.0 ps, skew 34.0 ps (23.3 ps without the first and last 1%)

The skew at the tree is 20 ps below f7's (54.5 ps), and the insertion about 65 ps longer. The
gate's enable no longer appears among the worst paths; the worst are the run gate copies'
ENA pins at the end of the long buffered run enable (-544.5 ps), as in f7 before repair
(-465.8 ps). The leaf balancing put in 8,503 delay stages, against 5,775 in f7, because the
deeper engine tree leaves more leaves below its 98th percentile.

f8: repair
----------

::

    TIMING after the tree at SS: setup WNS -544.5 ps, TNS -109348.3 ps, hold WNS -52.1 ps, TNS -11304.5 ps
    RSZ-0032 Inserted 3477 hold buffers.                                       (f7: 2,864)
    TIMING clock clk at SS: 20547 sinks, insertion 556.6 to 594.6 ps, median 570.1 ps, skew 38.0 ps (23.8 ps without the first and last 1%)
    TIMING after repair at SS: setup WNS 13.3 ps, TNS 0.0 ps, hold WNS 12.8 ps, TNS 0.0 ps
    TIMING after repair at FF: setup WNS 180.9 ps, TNS 0.0 ps, hold WNS 9.3 ps, TNS 0.0 ps

The own checks on the repaired database (placement parasitics)::

    PASS clock_skew: 38.0 ps over 20537 registers of clk (limit 80 ps), insertion delay 556.6 to 594.6 ps, mean 570.9 ps, SRAM clock pins 562.6 to 590.2 ps, at SS, parasitics estimated from placement
    FAIL utilization: 55.70% (cells 19132.6 um2, macros 31493.9 um2, core 90895.1 um2), target 53% within 2 points

    PASS idle_power: idle standard-cell power 2.180 mW is 3.0% of 73.491 mW at full load on four groups (limit 15%), TT, parasitics estimated from placement
    POWER idle: standard cells 2.180 mW, macros 4.147 mW                      (f7 final: 23.541 mW, 29.868 mW)

Utilization rose by 0.3 points over f7's final database before global-route repair and the ECO
add their cells: 2,728 more delay stages (199 um2) and 613 more hold buffers than f7 at this
stage.

Experiment x2: HB1xp67 stages in the leaf pads
----------------------------------------------

HB1xp67 in LVT gives about 28 ps at SS with a 1.4 fF load for 0.058 um2, against 23 ps for
0.073 um2 from BUFx2 (the kit's SS Liberty), so the same padding should take about a third
less area. x2 ran f8's tree stage on f8's placement with HB1xp67 stages and a 28 ps step::

    f8   CTS 8503 delay stages toward a leaf arrival of 581.5 ps
         skew 34.0 ps (23.3 ps without the first and last 1%)
    x2   CTS 5343 delay stages toward a leaf arrival of 581.5 ps
         skew 45.1 ps (31.5 ps without the first and last 1%)

The pads took 311 um2 instead of 620 um2, 0.34 points of utilization, which does not bring
the 55.70% of f8's repaired database under 55%, and the skew rose by 11 ps, which the
extraction widened by 40 ps in f7. x2 was stopped in its repair stage and not taken further.

f8: global route
----------------

8 threads, 1,547 s::

    M2 35.27%, M3 29.43%, M4 22.48%, M5 11.48%, M6 14.63%, M7 2.22%; no overflow on any layer
    GRT-0018 Total wirelength: 1349693 um
    TIMING clock clk at SS: 20547 sinks, insertion 561.3 to 612.0 ps, median 584.5 ps, skew 50.7 ps (31.9 ps without the first and last 1%)
    TIMING after global route at SS: setup WNS -65.2 ps, TNS -2238.1 ps, hold WNS 5.6 ps, TNS 0.0 ps
    RSZ-0034 Found 103 slew violations.  RSZ-0038 Inserted 135 buffers in 98 nets.   (30% slew margin)
    RSZ-0032 Inserted 655 hold buffers.                                        (f7: 618)
    REPAIR 7 delay cells on scan inputs
    TIMING after global route repair at SS: setup WNS 6.7 ps, TNS 0.0 ps, hold WNS 16.9 ps, TNS 0.0 ps
    TIMING after global route repair at FF: setup WNS 182.5 ps, TNS 0.0 ps, hold WNS 12.7 ps, TNS 0.0 ps

Skew at global route is 51.1 ps against f7's 67.9 ps, with the body of the distribution as
narrow as before (32.1 ps between the 1% tails). The scan input ports got their hold cells.

f8: detailed route, ECO and final
---------------------------------

Detailed route at 12 threads took 6,167 s and ended with 0 violations (first pass 39,193,
second 4,274; f7 38,280 and 4,241). The ECO stage read the extraction::

    ECO before: setup WNS -40.6 ps, hold WNS 1.6 ps (functional mode, SS and FF)
    ECO setup round 0: 762 cells faster, setup WNS 5.3 ps
    ECO slew round 2: 41 pins over 290 ps at SS and FF, 0 drivers faster, 41 without a swap
    ECO slew left at ss: u_ldpc_decoder.u_fifo.entry[3].octet[1].u_gate.u_icg_clone_10/SE, 349.726685 ps, driver wire32245 (BUFx16f_ASAP7_75t_SL) kept
    TIMING after the ECO at SS: setup WNS 5.3 ps, TNS 0.0 ps, hold WNS 6.3 ps, TNS 0.0 ps
    TIMING after the ECO at FF: setup WNS 178.3 ps, TNS 0.0 ps, hold WNS 1.6 ps, TNS 0.0 ps
    FAIL utilization: 55.81% (cells 19235.6 um2, macros 31493.9 um2, core 90895.1 um2), target 53% within 2 points, in 6_final.odb

The 30% slew margin at global route did not mend the scan_en nets into the Q FIFO gate copies:
they still read up to 350 ps extracted, from the largest SLVT buffers. Their loads must be
split on the routed database, which the ECO stage cannot do yet. The extracted skew, idle
power and sign-off of f8 were running when this was written (sign-off s11: timing,
structure, equiv, rtl, crossings).

CI
--

``.ci/run`` on a fresh clone of commit 85aff9c, with HOME empty and THREADS=4, passed in
28 min 47 s: design 14 of 14, bench 15 of 15, coverage 3 of 3, mutants 2 of 2; the flow to
global placement; the early check (placement 2 of 2, constrained 19 of 19, exceptions 2 of 2,
sdc 21 of 21); the floorplan check (utilization 53.06% at placement, pin sides and order,
macros, scan, routing layers).

f8: own checks and sign-off s11
-------------------------------

On the final database, extracted::

    PASS clock_skew: 63.8 ps over 20537 registers of clk (limit 80 ps), insertion delay 504.7 to 568.4 ps, mean 536.2 ps, SRAM clock pins 505.2 to 558.8 ps, at SS, parasitics extracted, in 6_final.odb
    PASS vt_share: SLVT 5.30% of 133002 cells (limit 32%)
    PASS scan_shift: 8 chains of 2577 to 2578 flops shift a pattern to scan_out, 20619 scan flops, 1 lockup latches
    PASS reset_x: no X or Z on sb_ready, hd_valid, hd_last, pwr_*, cfg_ack or scan_out in 1200 clk and 282 cfg_clk cycles after reset

Skew passes for the first time on a routed database: the two balanced trunks took it from
94.8 ps (f7) to 63.8 ps. Sign-off s11 (timing, structure, equiv, rtl, crossings, -j 10)::

    PASS  structure    7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  crossings    6 of 6 items passed
    FAIL  rtl          5 of 6 items passed
          fail registers: 2432 of 20605 registers' next states differ from the RTL: u_ldpc_decoder.advance_fifo, u_ldpc_decoder.advance_queue, u_ldpc_decoder.advance_slot, u_ldpc_decoder.awaited[11], u_ldpc_decoder.awaited[18] and 2427 more

The check's point list gives 800 registers that differ, 1,632 unmatched and 3 undecided,
nearly all in the decode core and the table preparation, behind the engine gate. equiv passes,
so the check reads the synthesised netlist the same way; f7 without the gate passed 20,676 of
20,676. The cause is not traced. Register names are unchanged from f7 (the state stream's
ring registers, for example), and the sequence state is recoded one-hot as in f7. The bench on
the final netlist (gatesim, s12) was started to show whether the difference is functional.

s11 then read, on f8's extracted database::

    OPEN  electrical   7 of 13 items passed
          fail slew/func/SS: 2 pins over; worst u_ldpc_decoder.u_fifo.entry[3].octet[1].u_gate.u_icg_clone_10/SE 0.3383 ns (at most 0.32)
          fail slew/func/TT: 3 pins over; worst the same pin, 0.3398 ns
          fail slew/func/FF: 6 pins over; worst the same pin, 0.3497 ns
    PASS  parasitics   3 of 3 items passed
    FAIL  slack        36 of 37 items passed
          fail pending/*: nothing fails under the pending row ldpc_engine:slack: remove the row
    PASS  corners      11 of 11 items passed

Every setup and hold item passes in both modes at every corner, the scan inputs' first hops
included, so the slack row is removed. The 30% slew margin took the slew misses from 26, 27
and 93 pins (f7) to 2, 3 and 6, all on one scan_en net into Q FIFO gate copies.

Idle power on the final database and the bench on its netlist::

    PASS idle_power: idle standard-cell power 2.140 mW is 2.9% of 74.307 mW at full load on four groups (limit 15%), TT, parasitics extracted, in 6_final.odb
    PASS  gatesim      22 of 22 items passed                                   (s12)

Idle power passes with the extraction read (f7: 34.1%), so its pending row is removed. The
bench passes on the synthesised and the final netlist from three random starts and from all
ones, so the rtl check's differences show no functional fault in any bench run. They are not
explained, and rtl stays open.

The rest of s11::

    PASS  exceptions   3 of 3 items passed
    FAIL  clocks       14 of 16 items passed
          fail slew/func/TT: 78.862 ps (at most 60), u_reset_sync.stage1$_DFF_P_/CLK; 1 of 20620 pins over
          fail slew/shift/TT: 78.862 ps (at most 60), u_reset_sync.stage1$_DFF_P_/CLK; 1 of 20620 pins over
    PASS  constrained  19 of 19 items passed
    PASS  sdc          21 of 21 items passed
    SIGNOFF FAIL ldpc_engine (not signed off): 8 passed; failed: rtl, slack, clocks; open: electrical

slack failed only on its stale pending row, now removed. The one clock pin over its slew limit
sits on a leaf of the free trunk's new tree; its cause is not traced, and it is listed in
pending. Not run on f8: the layout and deck checks (placement, macros, grid, routing, drc,
lvs), power, ir and the project checks.
