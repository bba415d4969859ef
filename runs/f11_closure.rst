Run f11: encodings kept, synchronizer moved, leaf clusters held, routed and signed off
=====================================================================================

f11 builds every stage from an empty ``build/`` at commit be40eb4: synthesis keeps the state
encodings (``-nofsm``), the tree stage moves each synchronizer's first stage beside its second
and holds the builder's register clusters to 30 um, and the ECO stage is f9's. Thread counts
are f9's: 8 for every stage but detailed routing, which runs at 12 with nothing else on the
machine.

Rebuild to global route
-----------------------

Every figure to global route repeats f10's and t11's, which ran the same settings::

    synthesis           116,001 cells, 20,614 flops
    global placement    WNS -43.7 ps, TNS -3,543.4 ps, 204 endpoints (494 s)
    detailed placement  WNS +30.8 ps
    tree                2,477 clock gate clones, 6,265 delay stages toward 583.4 ps
                        skew 38.1 ps (24.6 ps without the first and last 1%), insertion 554.3 to 592.5 ps
    repair              874 hold buffers; setup +8.9 ps SS, hold +13.4 ps SS, +8.1 ps FF
    global route        M2 35.32%, M3 29.51%, M4 22.14%, M5 10.90%, M6 14.67%; no overflow
                        skew 54.9 ps (36.8 ps without the 1% tails), insertion 564.9 to 619.9 ps
                        setup -70.5 ps SS before repair, hold +4.3 ps SS, -3.1 ps FF
    after its repair    139 slew buffers, 70 setup buffers, 540 hold buffers,
                        setup +1.1 ps SS, hold +18.7 ps SS, +7.3 ps FF (1,147 s)

Against f9 the tree has 121 fewer gate clones and 2,238 fewer delay stages, because the
30 um clusters leave fewer leaves far below the 98th percentile of the leaf arrivals.

Where the utilization goes
--------------------------

The utilization target (53% within 2 points) allows 18,498 um2 of standard cells in the
90,895.1 um2 core beside the SRAMs' 31,493.9 um2. The scan netlist takes 16,656.9 um2, so the
tree, repair and ECO stages may add 1,841 um2. A script run by hand over f9's databases
(cell area by the names and masters that each stage gives its cells; fill and tap cells left
out) gives::

    f9 stage            3_scan       6_final     added
    registers           7,515.6      7,515.6         0
    logic               9,109.8      9,177.1      67.3   (sizing)
    clock gates            31.5        890.4     858.9   (120 gates, 2,776 with the clones)
    clock delay stages        -        621.8     621.8   (8,503 BUFx2)
    clock tree buffers        -        210.1     210.1   (1,048)
    hold buffers              -        421.3     421.3   (4,130)
    repair buffers            -        399.1     399.1   (2,013)
    total              16,656.9     19,236.4   2,579.5

The gate clones, which put every gated register at one depth of the tree, and the delay
stages, which pad the early leaves to the 98th percentile of the leaf arrivals, take 1,481
um2 together; the allowance leaves them 743 um2 after the tree buffers, hold, repair and
sizing, so they exceed it by 738 um2, 0.81 points. On t11's
tree database (the same tree as f11's), the 6,265 delay stages sit in 2,418 chains: 172 of
one stage, 986 of two, 1,089 of three, 97 of four and 74 of five to nine. Most leaves are
therefore 45 to 70 ps below the 98th percentile, and lowering the target by one stage would
save about 2,400 stages (175 um2, 0.19 points) for about 22 ps of skew. Removing every stage
would save 0.5 points, still not enough on its own; the gate clones are the larger share.

The models' clock-to-output arcs, traced
----------------------------------------

On f9's views ``make compare-liberty`` found every late output arc 3 to 14 ps longer than
OpenSTA's arrival at 5 fF, except sb_ready's, 7.5 ps shorter at SS (4.2 ps at FF). The cause
was traced on f9's final database at SS, in an OpenSTA session with the model's SDC and no
derate, and in OpenSTA's ``write_timing_model`` source:

- The model is timed with the SDC's port loads and derates set aside. Each clock-to-output
  table is the path's arrival at the pin with the block's own output wire only, plus the
  output driver's lumped-load delay at each table load, less that delay at the driver's own
  wire load. Read at 5 fF, the model therefore adds the driver's delay for 5 fF and takes off
  its delay for the wire inside the block.
- Every output but sb_ready has a BUFx2 port buffer beside its pin (2 to 3 fF of its own wire),
  so the model adds more than it takes off and reads long. sb_ready is driven by
  ``place16839`` (BUFx6f), a buffer that placement's repair put 38.4 ps of wire delay away from
  the pin: 19.4 fF at the driver, 38.4 ps of wire delay and a 124.5 ps slew at the pin. The
  model takes off that driver's delay for the whole internal wire and adds it back for 5 fF
  only, so it reads short. The path itself starts at the core reset synchronizer's second
  stage (``sb_ready = ready & ~reset``): 795.8 ps at SS, slack 183.9 ps against the port budget.
- The port-buffer list of the database confirms it: from detailed placement on, sb_ready is
  the only output whose driver is not a port buffer (the eight scan outputs have their own
  ``scan_out_buffer``). A port buffer at the pin, placed after placement's repair, would bring
  sb_ready's arc in line with the others; it is not in the flow yet.

In the same session, changing the outputs' ``set_load`` from 5 to 0 fF left every arrival
unchanged to 0.1 ps, while 30 fF dropped the output net's parasitics and gave a lumped 30 fF,
so the comparison at 5 fF compares the models with OpenSTA's arrival at the block's own wire
load. Both sides of the comparison use OpenSTA; neither was held against another timer.

Detailed route
--------------

12 threads, alone on the machine: 3,192 s, 0 violations, 1,091,023 um of wire, 1,452,485
vias, peak 41.1 GB (f9: 2,948 s, 0 markers).

The ECO stage, and the engine gate's enable register
----------------------------------------------------

The ECO stage's analysis on the extracted route (417 s)::

    TIMING after detailed route at SS: setup WNS -19.0 ps, TNS -320.3 ps, hold WNS 19.8 ps
    TIMING after detailed route at FF: setup WNS 199.7 ps, hold WNS 4.3 ps
    ECO setup round 0: 758 cells faster, setup WNS 7.6 ps
    ECO slew round 2: 106 pins over 290 ps at SS and FF, 0 drivers faster, 106 without a swap
    ECO clock pin over 55.0 ps at TT: engine_on$_DFF_P_/CLK, 87.196999 ps at the slowest corner, net net32426
    ECO split net32195: 26 of 46 loads behind a new BUFx16f_ASAP7_75t_SL at (227.4, 117.9) um
    ECO split net36024: 41 of 62 loads behind a new BUFx16f_ASAP7_75t_SL at (86.4, 80.6) um
    ECO split net32227: 50 of 107 loads behind a new BUFx24_ASAP7_75t_SL at (251.4, 73.1) um
    ECO split skipped on net32426: 1 loads

The skipped net is the clock of ``engine_on``, the engine gate's enable register, which the
tree stage moves beside the gate. Its leaf stayed where it was: a delay stage and a BUFx6f
repair buffer at (116.3, 101.3) um drive 90 um of wire to the register at (166.6, 140.9) um.
OpenSTA on the same parasitics reads 78.6 ps at the clock pin at TT (limit 60 ps; 22.9 ps of
wire delay) and an arrival of 540.4 ps at SS, against the registers' 506.6 to 570.0 ps. The
load split needs two loads, so the pin would have gone to sign-off over its limit. The apply
session was stopped after four minutes, and the stage now gives a register clock pin that is
alone on its net a BUFx4 half way along its wire (commit cbccf56). A trial on f11's routed
database showed ``insert_buffer`` moving the single pin behind the new buffer. ``make final``
then ran the ECO stage again from f11's routed database.

The second analysis chose the same 764 swaps and three load splits, and the new rule added
the fourth::

    ECO split net32426: its only load engine_on$_DFF_P_/CLK behind a new BUFx4_ASAP7_75t_L half way, at (141.7, 121.2) um

The apply session (2,523 s, peak 40.5 GB) placed that buffer at (154.7, 121.5) um, routed the
eight touched nets again and ended with 0 router violations::

    TIMING after the ECO at SS: setup WNS 7.4 ps, TNS 0.0 ps, hold WNS 19.4 ps, TNS 0.0 ps
    TIMING after the ECO at FF: setup WNS 199.6 ps, TNS 0.0 ps, hold WNS 4.3 ps, TNS 0.0 ps
    ECO slew after the ECO at SS: 0 pins over their limit
    ECO slew after the ECO at FF: 0 pins over their limit

Own checks on the final database
--------------------------------

``make own-checks OWN_LAYOUT_DB=build/pnr/6_final.odb OWN_TREE_DB=build/pnr/6_final.odb``,
started beside the sign-off run (``make signoff`` then found its power simulation built)::

    PASS scan_shift: 8 chains of 2576 to 2577 flops shift a pattern to scan_out with the chain file's lengths and inversion, 20614 scan flops, 1 lockup latches, 2865 cycles at 5 ns, 6_final.v
    PASS reset_x: no X or Z on sb_ready, hd_valid, hd_last, pwr_*, cfg_ack or scan_out in 1200 clk and 282 cfg_clk cycles after reset, with 4 register accesses and one descriptor
    PASS vt_share: SLVT 5.01% of 129389 cells (limit 32%), LVT 37965, RVT 84948, SLVT 6476, in 6_final.odb
    FAIL utilization: 55.46% (cells 18920.1 um2, macros 31493.9 um2, core 90895.1 um2), target 53% within 2 points, in 6_final.odb
    PASS outline_ratio: die 335.016 x 279.180 um, 1.2000 to 1, target 1.2 to 1
    PASS clock_skew: 62.4 ps over 20533 registers of clk (limit 80 ps), insertion delay 509.3 to 571.8 ps, mean 538.1 ps, SRAM clock pins 506.6 to 558.7 ps, at SS, parasitics extracted, in 6_final.odb

The skew passes with 17.6 ps to spare (f9 88.4 ps, f8 63.8 ps): the synchronizer's first stage
sits on an ordinary leaf, and the engine_on buffer's delay stayed inside the spread.
Utilization fell from 55.81% to 55.46% with 121 fewer gate clones and 2,238 fewer delay
stages, and is still 0.46 points over.

Sign-off s14 and release run s15
--------------------------------

``make signoff THREADS=8 PYTHON=... SIGNOFF_CONFIG="signoff/ldpc_engine.toml -j 10 --record"``
at commit cbccf56 in a clean checkout with f11's build (s14, 6,025 s with the own checks), and
beside it ``signoff run signoff/ldpc_engine.toml --release -j 5 --out build/signoff_release``
(s15, 5,605 s). Both passed every item of every check and failed only on the rtl check's
pending row, under which nothing failed any more::

    SIGNOFF FAIL ldpc_engine (not signed off): 27 passed; failed: rtl; not applicable: frozen, antenna, rebuilt, levels, faults, record   (s14)
    SIGNOFF FAIL ldpc_engine (not signed off): 28 passed; failed: rtl; not applicable: frozen, antenna, rebuilt, levels, faults           (s15)
    FAIL  rtl          6 of 7 items passed, 986 s
            fail pending/*: nothing fails under the pending row ldpc_engine:rtl: remove the row

s15's extra pass is record (21 of 21: its figures equal the committed ``runs/signoff.csv``).
Figures of s14: setup slack +7.4 ps SS, +138.4 ps TT, +200.9 ps FF; hold +19.4 ps SS, +13.8 ps
TT, +4.3 ps FF, the same in shift mode's hold; clock skew 61.9 ps and clock slew 45.4 ps as
the clocks check reads them, port skew 17.5 ps; static drop 2.32% (16.2 mV); power 134.7 mW
(84.6 mW of it the specification's SRAM power, so an estimate); drc 0 on 191 of 952 windows
(71,433 markers in 15 rules the check does not judge); routing 0 router violations,
1,091,100 um; lvs 7 of 7; crossings 6 of 6 (3,902 crossings); electrical 13 of 13; sdc 21 of
21; constrained 19 of 19 (90,560 timed endpoints). The own checks after s14 passed all but
utilization, with idle power at 1.814 of 69.114 mW, 2.6%. ``make signoff`` ended with
``SIGN-OFF FAILED: signoff own-checks``.

The rtl row (and the own skew row) are removed in commit 5d043a0, and both runs were started
again on that commit, side by side::

    SIGNOFF PASS ldpc_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record   (s16, make signoff, 6,565 s)
    SIGNOFF PASS ldpc_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults           (s17, --release, 6,436 s)

s16's own checks failed utilization (55.46%) and passed the rest, so ``make signoff`` ended
``SIGN-OFF FAILED: own-checks``. ``runs/signoff.csv`` is s16's --record.

Views from f11
--------------

``make views check-lef compare-liberty check-lef-fails compare-liberty-fails THREADS=4`` on
f11's final database (625 s): check-lef passed every item (449 pins, 447 signal pins by
edge, layer and position, both supplies on M8 and M9, M1 to M7 blocked); compare-liberty
compared 124 figures. Setup, hold and clock insertion equal OpenSTA's without derate within
0.05 ps; with the 5% derate setup and hold read up to 2.8 ps worse (cfg_rst_n at FF) and the
clk insertion spans 395.6 to 521.1 ps at SS against the models' 416.5 to 496.3 ps. The late
output arcs differ by -12.9 to +13.6 ps at SS and -5.9 to +6.3 ps at FF, by the mechanism
traced above: hd_last (port buffer ``output418`` with 15.0 fF and 11.5 ps of its own wire,
-12.9 ps) and sb_ready (``place17782``, 17.9 fF and 43.7 ps of wire, -9.0 ps) read short, the
rest long. The early outputs lie up to 188.9 ps below the models' single arc (hd_valid at SS).
Both demonstrations rejected their corrupted copies (one pin moved by 0.048 um; one setup arc
removed).
