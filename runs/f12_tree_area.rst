Run f12: shared leaf padding and scan order by tree
===================================================

Release 1.0 (f11) ended at 55.46% utilization against the limit of 55%. We broke its area
down by stage with ``make area`` and tried the ideas below on f11's placement, judging each
at the tree and at global route before routing one of them as f12.

Where f11's area goes
---------------------

``make area`` on f11's databases (cells with a signal pin, taps and fillers left out)::

    class                  3_scan            4_cts         4_repair    5_route_global
    registers              7513.8           7514.0           7514.0           7514.0
    logic                  9114.8           8355.8           8357.3           8357.9
    clock gates              31.5            833.0 (2597)     833.0            833.0
    clock delay stages        0.0            458.6 (6265)     458.6            458.6
    clock tree buffers        0.0            104.9 (561)      104.9            104.9
    clock dummy loads         0.0             51.2 (137)       51.2             51.2
    hold buffers              0.0              0.0            329.8 (3231)     395.6 (3877)
    repair buffers            0.0           1099.0           1129.8           1171.1
    port buffers              0.0             32.5             32.6             32.6
    total                 16660.1          18449.1          18811.2          18918.9

Placement takes out the synthesis buffers (logic falls by 757 um2) and adds its own repair
buffers. The 55% limit leaves 18,498.4 um2 of cells beside the SRAMs, so f11 was 420.5 um2
over at global route. Two findings decided the next steps:

- The 6,265 delay stages sat in 2,418 chains, one per leaf, while most leaves below one tree
  buffer needed the same two or three stages.
- 2,773 of the 3,877 hold buffers at global route drive a scan input. The scan chains visit
  the leaves along a U path by location, so many hops join leaves whose clock paths part near
  the root, where 5% OCV on each side of 500 ps of insertion takes the hold margin.

Changes
-------

- Shared padding. Each round still computes the stages every leaf net needs to reach the
  98th percentile of the leaf arrivals. The smallest need below each tree cell is placed once
  ahead of that cell, and only the rest further down.
- Scan order by tree. Each chain visits its leaves in the order of the tree, siblings along
  a U path at each branch, so that a hop mostly stays below one tree cell.
- No dummy loads. The builder's 137 dummy loads (51.2 um2) are left out, since the stages
  balance the leaves.

Experiments
-----------

All start from f11's placement and run the tree, repair and global-route stages at 4 threads.
Skew is at SS with placement parasitics at the tree and global-route parasitics after it, in
brackets without the first and last 1% of the registers.

.. list-table::
   :header-rows: 1

   * - Run
     - What changed
     - Tree
     - After repair
     - Global route, repaired
   * - f11
     - release 1.0
     - 6,265 stages, skew 38.1 (24.6) ps
     - 18,811.2 um2, 3,231 hold buffers
     - skew 54.9 ps, setup +1.1 ps, hold +7.3 ps FF, 18,918.9 um2 (55.46%)
   * - t12
     - shared padding, scan order by tree
     - 2,044 stages, skew 45.8 (27.7) ps
     - 18,374.1 um2, 1,794 hold buffers, setup +8.4 ps
     - stopped
   * - t13
     - t12 without dummy loads (commit e1dbed1)
     - 1,833 stages, skew 50.4 (31.5) ps, target 575.0 ps (t12 583.4)
     - 18,289.0 um2, 1,617 hold buffers, setup +9.4 ps
     - skew 64.8 (47.8) ps, setup -14.1 ps, hold +3.7 ps FF, 2,724 hold buffers,
       18,449.2 um2 (54.95%), no overflow
   * - t14
     - t13, stages legalized between four rounds, the last two rounding up from 60% of a
       stage, ICGx3 for the 1,588 gates of at most eight clock pins
     - 3,165 stages, skew 43.1 (23.4) ps
     - 18,345.7 um2
     - skew 82.6 ps, the ICGx3 leaves up to 642.9 ps; setup -0.2 ps, hold +8.3 ps FF
   * - t15
     - t14 with every gate an ICGx5
     - 2,935 stages, skew 42.4 (22.5) ps
     - 18,372.4 um2
     - skew 65.6 ps, setup -29.4 ps, hold -8.9 ps FF after repair

The shared padding needs about a third of the stages. The scan order by tree takes 41% off the
hold buffers on scan inputs (1,625 at t13's global route against 2,773). Rounding up and
legalizing between rounds narrows the skew at the tree, but costs 1,100 stages and did not
hold at global route. The ICGx3 saves 46 um2 and makes its leaves late on routed wires. We
therefore routed t13 as f12.

Two ways to recover area from repair buffers on paths with slack failed:

- e1 and e4: ``repair_timing -recover_power 100`` crashed in ``rsz::RecoverPower`` (signal 11)
  with scan_en held low, and with the SS corner alone. Run with scan_en free, it saved 61 um2
  in 561 s and left setup at -417.5 ps at SS, because its paths then include scan_en's.
- e2: stepping each repair buffer down while the slack at its output stays above 30 ps
  changed 4,294 of 5,100 buffers and saved 323 um2. The slack read after each swap had lost
  the net's estimated wire, so with the parasitics estimated again setup read -198.4 ps and
  944 nets broke their slew limit. The slew repair then added 1,748 buffers, 217 um2 more than
  before.

What t13 leaves open at global route: the skew grows by 10 ps during the global-route repair
(f11's did not move), and setup loses 24 ps between the repair's end (+10.0 ps) and the
legalized, rerouted result. Both rise with the number of hold buffers inserted there (846,
f11 540).

Routing f12
-----------

f12 is t13's global-route database routed in detail at 12 threads with nothing else on the
machine: 3,543 s, 40.7 GB at peak, 36,355 markers after the first pass and 0 after the last
(f11 37,948 and 0). On the flow's extraction::

    after detailed route   setup WNS -32.3 ps, TNS -713.5 ps at SS; hold -2.7 ps SS, -8.6 ps FF

The ECO stage of c41e278 swapped 983 cells and stopped at setup -15.9 ps and hold -4.4 ps
at FF. What it left:

- Setup: four enables of the data gate copies (``u_data_gate.u_icg_clone_55`` to ``_58``),
  launched by ``u_ldpc_decoder.run``. The path crosses 14 buffers, all SLVT already, and its
  last hop is 75.2 ps of wire on a net of 31 enables at a slew of 226 ps. The copies' clock
  arrives at 408 ps, 150 ps before the launching register's, since they sit one gate and a
  leaf above the registers.
- Hold: a scan hop from ``app_bank[3].u_app_ram.read_done`` straight into the scan input of
  ``u_write.lane_octets[7]``, -4.4 ps at FF, with no cell between to slow.

While tracing them we found that the ECO scaled ``get_property`` slacks, which are in ps, by
1e12, so its keeps of 20 and 30 ps held only the sign. Commit 6b788bd reads them in ps, lets a
hold path slow its launching register where the register keeps 30 ps of setup slack, and
splits a setup endpoint that no swap mends off its net behind a buffer near it. On f12's
routed database it swapped 1,009 cells, reached hold +5.4 ps at FF, and split 23 of the 31
enables of the run net behind a BUFx16f (the loads nearer the failing four than the driver),
besides the slew and clock-pin splits of f11.

After the ECO stage of 6b788bd (routed again around its three splits in 2,278 s at 12 threads,
0 markers), the flow's extraction reads::

    after the ECO          setup WNS -3.9 ps, TNS -5.4 ps at SS; hold +14.9 ps SS, +5.1 ps FF
                           slew: 0 pins over the limit at SS and FF

The four enables are mended by the split. What misses now is the other side of the scan
hop. With the slacks read in ps, the setup rounds no longer make ``read_done`` fast, since its
hop into ``lane_octets[7]`` has less than the 20 ps of hold slack they ask. ``read_done`` stays RVT, 150.1 ps from clock to output at a 178 ps
slew, and misses setup into ``capture[253]`` by 3.9 ps and ``capture[240]`` by 1.5 ps. The
f11 ECO, reading the slacks by their sign, made the same register SLVT and left the hop at
-4.4 ps.

The fix is a delay cell on that scan input alone, as a load split, so that the register may
be fast. A first try gave every scan input within 25 ps of hold its own HB4 in the ECO
session: 918 and then 841 more, about 180 um2, which the utilization cannot take, and the
hold figure did not move in that session. It was not committed.

Figures of f12's final database
-------------------------------

``make area`` and the own checks on ``6_final.odb``::

    cells              18,450.0 um2, 54.95% (f11 18,920.1 um2, 55.46%)
    clock gates        833.0 um2 (2,597)       delay stages   135.1 um2 (1,833; f11 6,265)
    tree buffers       104.6 um2 (560)         dummy loads    0 (f11 137, 51.2 um2)
    hold buffers       278.0 um2 (2,724; f11 3,877)
    repair buffers     1,194.3 um2             ECO buffers    0.7 um2 (3)
    skew               74.6 ps over 20,533 registers, insertion 500.3 to 574.9 ps at SS,
                       extracted (f11 62.4 ps, 509.3 to 571.8 ps)
    power, TT          61.045 mW of standard cells at full load, 1.287 mW idle (2.1%);
                       clock network 16.667 mW at full load in 4,991 cells
                       (f11 69.114 mW, 1.814 mW, clock network 24.174 mW in 9,424 cells)
    SLVT               5.00% of 123,848 cells
    scan, reset        8 chains of 2,576 to 2,577 flops shift; no unknown control output

The skew is 12 ps wider than f11's. The global-route repair widened it from 60.0 to 64.8 ps
(f11's stayed at 54.9 ps), and detailed routing added the usual 8 to 10 ps.

Scan hops in the ECO (decided, not yet applied)
-----------------------------------------------

The ECO stage after 6b788bd lets the setup rounds make a launching register faster when its
hold slack is short only on scan hops, and gives each of those scan inputs an HB4 of its own
as a load split. On f12's routed database it chose 999 swaps, five faster registers
(``read_done`` of APP bank 3 among them) and five scan-input delay cells, besides the three
splits of 6b788bd. Its own hold figure still counts the five hops (-4.4 ps at FF), since the
cells are made by the apply session. Right after the first setup round the session read a
setup WNS of -584.5 ps, which the next reading no longer showed; the cause was not traced.

The apply session, routing again around eight splits, was stopped after 20 minutes: at 3
threads beside the sign-off run it held 27 GB, and the machine had 5 GB left. So the effect of
this change on f12 is not measured, and it must be applied and timed on f12's routed database
before a full run uses it.

Sign-off s18 on f12
-------------------

``signoff run signoff/ldpc_engine.toml -j 10 --record`` on f12's final database (commit
6b788bd; the scan hop ECO of 5220f05 is not in it). The worst path of each mode and corner,
from the run's timing reports (extracted parasitics, 5% OCV), with its three largest stages:

.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - Slack
     - Path
     - Largest stages
   * - func SS setup
     - -3.9 ps
     - ``app_bank[3].u_app_ram.read_done`` to ``u_ldpc_decoder.capture[253]``
     - place31247 (BUFx6f) 150.7 ps, read_done clock to QN (SDFHx1, RVT) 150.1 ps, INVx2 72.2 ps
   * - func SS hold
     - +14.9 ps
     - ``u_sequencer.queue[2][31]`` to ``queue[1][17]``
     - leaf buffer (BUFx8) 122.2 ps, clock to QN 91.5 ps, delay stage 66.8 ps
   * - func FF setup
     - +207.1 ps
     - ``hd_ready`` to ``u_hard_decision_unload.entry1[30]``
     - clone32669 (BUFx4f) 71.6 ps, leaf buffer 52.0 ps, max_length32424 (BUFx16f) 35.1 ps
   * - func FF hold
     - +5.1 ps
     - ``u_soft_bit_load.beat_word[29]`` to ``app_bank[0].u_app_ram.u_macro``
     - leaf buffer 78.0 ps, clock to QN 40.1 ps, delay stage 38.4 ps
   * - shift SS setup
     - +2,282.7 ps
     - ``scan_in[0]`` to ``u_cfg_port.request_wdata[23]``
     - gate copy 47.5 ps, clk input 43.5 ps, scan input buffer 43.2 ps
   * - shift SS hold
     - +9.9 ps
     - ``scan_in[2]`` to ``u_write.write_address[2]``
     - delay stage 66.8 ps, clk input 43.5 ps, scan input buffer 42.8 ps
   * - shift FF setup
     - +2,343.5 ps
     - ``u_cfg_port.request_wdata[31]`` to ``scan_lockup_0``
     - clock to QN 36.0 ps, cfg_clk root buffer 21.2 ps, gate copy 20.8 ps
   * - shift FF hold
     - -7.2 ps
     - ``scan_in[2]`` to ``u_write.write_address[2]``
     - delay stage 49.6 ps, leaf buffer 26.3 ps, tree buffer 25.8 ps

Besides the setup miss traced above, shift mode misses hold at FF on the first hop of chain 2:
its flop sits behind a delay stage that the shared padding placed above its leaf, and the ECO
stage times functional mode only, where the scan inputs are not timed. The global-route
repair gives such hops delay cells against the placement estimate (``repair_scan_hold``), and
the 15 ps it left there was not enough after extraction.

Congestion at global route (t13, the same database): no overflow on any layer, M2 35.3%,
M3 30.3%, M4 22.0%, M5 11.1%, M6 14.0%, M7 2.1% of the resources used. The layout of f12's
final database is ``f12_layout.png``.

s18 was stopped with the machine before it printed a verdict, so it recorded nothing; the
worst paths above come from the timing reports it had written by then. With setup and shift
hold missed, f12 is not signed off. The next full run carries both causes' remedies: the scan
hop rule of the ECO stage, and a margin of 40 ps for the hops from the scan input ports at
global route.
