# Falkenberg-LDPC engine

`ldpc_engine` is the NR PDSCH layered LDPC decoder engine of a handset modem. It decodes code
blocks of 5G NR base graphs 1 and 2 at all 51 lifting sizes with layered offset min-sum, using
32 check-node lanes in four clock-gated groups of eight. A slack calculation picks the fewest
lane groups and the largest iteration budget that still meet the transport block's HARQ-ACK
deadline, and a gating sequencer reports the setting to the power controller. It is one flat
ASAP7 block at 1.0625 GHz (941 ps) with four 256x256 SRAMs for the code block's LLRs and six
2048x39 SRAMs for the shift table and the check-node state.

![layout](runs/layout.png)

The picture is the final database of run f11 (cells in blue, SRAMs in yellow, pins in red), drawn by `make layout-image LAYOUT_STAGE=6_final`.

## Targets and results

Figures are measured, each on the run and commit named; `runs/runs.rst` has the runs. Run
f11 (commit be40eb4 to detailed route, cbccf56 from the ECO stage, from an empty build) is
**signed off by `signoff`**: s16 (`make signoff` in a clean checkout of 5d043a0, --record)
printed `SIGNOFF PASS ldpc_engine: 28 passed`, and the release run s17 (`signoff run
signoff/ldpc_engine.toml --release`) printed `SIGNOFF PASS ldpc_engine: 29 passed`. The
project's own checks pass but utilization, 55.46% against 53% within 2 points, so `make
signoff` still ends with `SIGN-OFF FAILED: own-checks`; that miss stands in `signoff/pending`.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Iteration cycles, BG1 Z = 384, four groups | at most 4,750 | 4,362 (bench workload) | sign-off s02, 0626c4e | met |
| Bit-exact to the model at every group setting | all runs | 11 of 11 bench runs; regression of 102 cases (408 code blocks, both graphs, all 51 sizes, G = 1 to 4), also on the RTL with the engine clock gate; bench 15 of 15 in sign-off | s01, e57af96; g01, 5c1ca60; s10, ca993f0 | met on RTL |
| Mutants | 26 of 30, 14 of 20 | mutants 2 of 2 (28 of 30, 19 of 20); three survivors, each argued below; bench 15 of 15, coverage 3 of 3 | s14 on f11 (`make signoff`), RTL ca993f0 | met |
| Setup at SS, 941 ps, after the tree | WNS at least 0 | +13.3 ps, TNS 0, after repair (hold +12.8 ps SS, +9.3 ps FF) | f8, ca993f0 | met before routing |
| Setup at SS after global route | WNS at least 0 | +6.7 ps, TNS 0, after incremental repair (-65.2 ps before it); no overflow | f8, ca993f0 | met before detailed routing |
| Setup and hold after detailed route, extracted | at least 0 | sign-off: slack 36 of 36, setup +7.4 ps SS, +138.4 ps TT, +200.9 ps FF; hold +19.4 ps SS, +13.8 ps TT, +4.3 ps FF, both modes; flow's extraction: setup SS -19.0 ps before the ECO stage, +7.4 ps after its 764 threshold swaps and 4 load splits | s14 on f11, cbccf56 | met |
| Hold at SS and FF after global route | at least 0 | +16.9 ps SS, +12.7 ps FF | f8, ca993f0 | met before detailed routing |
| Core clock skew at the registers | at most 80 ps | 62.4 ps over 20,533 registers, insertion 509.3 to 571.8 ps, SS, extracted (own check); the clocks check reads 61.9 ps. f9 read 88.4 ps behind its ECO clock buffer on the reset synchronizer; f11 moves that stage at the tree | f11, cbccf56 | met |
| Cells | 116,000 planned (the frozen RTL), at most 1.5 times that in synthesis | 115,991 synthesised (RTL of ca993f0, state encodings kept); 129,389 in f11's final database | s14 on f11, cbccf56 | met |
| Utilization and outline | 53%, 1.2:1 | 52.98% at the floorplan; 55.46% in f11's final database (own check, limit 2 points: 18,920.1 um2 of cells, of which 833.0 um2 clock gates with their clones and 458.6 um2 leaf delay stages; f9 55.81%); 335.016 x 279.180 um (1.2000:1) | f11, cbccf56 | utilization open, outline met |
| Die area, fixed at RTL freeze | 93,500 to 93,560 um2 | 93,529.8 um2 (335.016 x 279.180 um) | f2, 51a046d | met |
| SLVT share | at most 32% of cells | 5.01% of 129,389 cells in the final database (own check) | f11, cbccf56 | met |
| Idle standard-cell power | at most 15% of full load at four groups | 2.6% (1.814 of 69.114 mW, TT, extracted, own check) with the engine clock gate; f7 without it: 34.1% | f11, cbccf56 | met |
| Routing, DRC, LVS, antenna | clean | routing 5 of 5 (router 0 markers, also after the ECO's reroute); drc 3 of 3 on 191 of 952 windows (71,433 markers in 15 rules that the check does not judge); lvs 7 of 7 (metal traced to the cells' pins, the kit has no LVS deck); antenna N/A (the kit has no antenna rules) | s14 on f11, cbccf56 | met |
| Slew at every corner, both modes | at most 0.32 ns | electrical 13 of 13 | s14 on f11, cbccf56 | met |
| Clock pin slew | at most 60 ps | clocks 16 of 16, clock slew 45.4 ps; the engine gate enable register's pin (78.6 ps at TT before the ECO) is behind a clock buffer half way along its wire | s14 on f11, cbccf56 | met |
| Crossings bounded | every crossing path | crossings 6 of 6, constrained 19 of 19, sdc 21 of 21, exceptions 3 of 3 | s14 on f11, cbccf56 | met |
| Final netlist against the RTL | every register | rtl: every item passes (failed only on its stale pending row, now removed); gatesim 22 of 22, equiv 6 of 6, structure 7 of 7. Synthesis keeps the state encodings (f9's one-hot recoding broke the pairing after scan stitching) | s14 on f11, cbccf56 | met |
| Static IR drop, power grid, power | limits of the specification | ir 2 of 2 (worst static drop 2.32%, 16.2 mV), grid 7 of 7, power 4 of 4 (134.7 mW, of which 84.6 mW the specification's SRAM power); SRAM power is the specification's assumption, so power and drop are estimates | s14 on f11, cbccf56 | met |
| Hand-off views | GDS, LEF, Liberty SS and FF, netlist, SPEF, SDC, pins | all written by `make views` from f11's final database (not signed off); check-lef 10 of 10; compare-liberty 124 figures: setup, hold and insertion within 0.05 ps, late outputs -12.9 to +13.6 ps (cause traced: the model swaps the block's own output wire load for the table's), early outputs up to 188.9 ps below the single arc | f11, cbccf56 | built; differences recorded with cause in doc/integration.rst |
| Scan, eight balanced chains | shift through every chain | 8 chains of 2,576 to 2,577 flops shift a pattern through the final netlist, 1 lockup latch (own check) | f11, cbccf56 | met |
| Four-state reset check | no unknown control output | pass (own check) | f11, cbccf56 | met |

Mutant survivors of s02. The bench now catches the second, and a run of the bench, mutant and
coverage checks on commit dbb4e3f caught 28 of 30 and 19 of 20, with 97.9% of lines and 96.1%
of branches. The other three change nothing that the ports show:
- `write_side` line 407: `verdict_wait` with the value after `verdict_due` stuck at 0. The
  first row of the next iteration is then not held back until the verdict, so after a passing
  iteration the few entries chosen before the verdict still reach the APP banks. Only a changed
  sign would show at the ports. In 556 model-decoded code blocks that stopped early (BG1 and
  BG2, Z = 64 to 384, near the waterfall) no update of the first layer after the passing
  iteration changed a sign, and the 102-case regression passes with the mutant. The decode
  otherwise ends a few cycles later, which LAST_CYCLES counts but the specification does not fix.
- `register_file` line 259: the reset synchronizer's second stage stuck at 1 in the reset of
  `last_passed`. Caught by the registers and core_reset runs, which read LAST_ITER,
  LAST_CYCLES and LAST_BUDGET as 0 after power-on and after a core reset.
- `slack_calculator` line 235: the FIFO reset stuck at 0 in `datapath_enable`. The datapath
  registers then keep their values through a core reset while the calculator is idle, but
  every calculation loads them before it reads them (four in the cycle of its start, which the
  enable includes, and the iteration count at its first need step), and the results are held
  outside the gate in registers that do reset.
- `table_prep` line 79: `start` inverted as the condition of the `field` load. `field` then
  follows the set index of the current descriptor in every cycle but the start. That index is
  loaded in the cycle before the start and held while busy, and `field` is first used two
  cycles after the start, with the first table word, so it is right whenever it is used.

RTL freeze: the RTL was frozen at commit 51a046d and then at commit ca993f0, which release 1.0
carries. Commits ea0c409 and 62a1968 change it for release 1.1, each for a failing test:
the register port drains after a port reset, the core carries out no register access and
the shift table takes no access while the core reset is high, an access answered just before
a core reset is not repeated after it, `pwr_busy` comes from a register, and the tick in the
cycle that takes a descriptor is counted (Release 1.1 below). That
commit and 99ac7c7 add the engine clock gate, which stops the clock of the calculation,
preparation, decode core and SRAMs while the engine is idle, because idle power was 34.1% of
full load with the whole tree running (`runs/f8_closure.rst`, design review EG-1 to EG-3).
Before them, 026988a gave each group of four state stream writers its own copy of the carry
count, because that register's fan-out was run f2's worst setup path. The copies add 38.6 um2 of cells
(`runs/r09_setup_rtl.rst`), so the outline below stays. Measured at synthesis (run f2):
15,146.4 um2 of standard cells (116,175 cells), 16,649.8 um2 with the scan flops; the ten
SRAMs take 31,493.9 um2. At 53% utilization and a 1.2:1 rectangle this gives a core of
330.696 x 274.860 um and a die of 335.016 x 279.180 um (52.97%, 1.2000:1), which the flow
now holds fixed. A later RTL change needs a reason from a report, a review or a failing test.

Run f2 took the frozen RTL through the tree, repair and global route with no overflow
(`runs/f2_frozen_rtl.rst`); it routed to 0 router violations and a GDS, and the ECO stage
left it unchanged because setup at SS (-132.7 ps) and hold at FF (-15.0 ps) were beyond what
an ECO mends.

Runs f3 to f5 (`runs/f5_closure.rst`) worked through the misses of f2 by class. Synthesis now
maps register arrays word by word, which makes the netlist's register names match the RTL's
(the rtl check failed on the widened FIFO address array). Every clock gate is cloned into
clusters of at most 32 registers and 40 um, every scan output has a buffer, chain 0's scan
input is timed on the port clock, shift mode times both clocks together, and hold repair runs
at 12 and 15 ps margins without taking setup slack, with the nets of the input ports' buffers
held out of it. f5 reached global route with setup at -9.3 ps and hold met at both corners,
but its detailed route ended its first pass with 50,665 markers, mostly on M2 where the cells
are densest (`runs/f5_global_route.png`), and was stopped.

Run f6 (`runs/f6_closure.rst`) timed global placement with scan_en held low, cloned every
clock gate into clusters of at most 16 registers within 30 um with no tree below the copies,
and routed with 0 router violations in 62 minutes. Extracted, it read setup -25.8 ps at SS
before the ECO stage and +4.1 ps after its 708 threshold swaps, with functional hold +2.5 ps.
Its sign-off was stopped with the machine before it ended: lvs and rtl passed every item,
electrical (scan-enable slew, 0.352 ns) and shift-mode hold (the port clock's short tree) were
open, and utilization was 55.41%. Its build folder was lost, so run f7 (`runs/f7_closure.rst`)
builds every stage again from the committed files.

Run f7 repeated f6 exactly to the tree (the same figures at 8 threads), left scan_en's own
paths out of hold repair (both modes hold it constant) and repaired slew after each hold
repair. It routed to 0 markers in 1 h 40 min at 12 threads, and the ECO stage's 687 threshold
swaps took setup at SS from -35.8 to +5.5 ps on the flow's extraction, with functional hold at
+1.5 ps. Its sign-off (s06, `signoff run signoff/ldpc_engine.toml -j 12 --record`, started at
10:22 UTC on this machine) passed every check that had ended when this was written: lock,
size, design, structure, bench, coverage, equiv, mutants, rtl, gatesim, grid, drc, lvs,
placement, power, crossings, parasitics, corners, macros, sdc, exceptions, ir, routing and
goals, and ended SIGNOFF FAIL: clocks and constrained failed only on their pending rows (every
check item passed; the rows are now removed), and slack and electrical stayed open as below.
With the rows removed, the same results give SIGNOFF OPEN, not PASS. `runs/signoff.csv` was
written by this run's `--record`. Slack passed every functional
item and missed shift-mode hold on the table SRAM's write data (-101.7 ps at SS), which the
shift constraints' drop of hold into core D inputs does not cover; electrical failed on slew
(26 pins at SS, worst 0.342 ns). Clocks and constrained passed every item and failed only on
their pending rows, which are removed; sdc passed 21 of 21. Still open from the own checks and the flow's readings:
slew on extracted parasitics (the estimate the repairs use reads 25 to 40% short on long nets,
mostly in wire resistance), core skew 94.8 ps extracted (seven late ungated leaves),
utilization 55.40% and idle power 34.1%. `runs/f7_closure.rst` has the figures and causes.

Run f8 (`runs/f8_closure.rst`) is the first with the engine clock gate at the root of the
tree (RTL ca993f0). The tree stage builds one tree below the gate and one below a free trunk
buffer, balances their mean arrivals with delay stages at the root, and places the gate's
enable register beside the gate. It routed to 0 router violations, and on its final database
the own checks read skew 63.8 ps and idle power 2.9% extracted, both passing for the first
time. Sign-off s11 passed every setup and hold item in both modes at every corner, so the
shift-mode misses of f7 are mended (the shift constraints no longer check port-clock hold into
SRAM inputs and gate enables, and the flow repairs the scan input ports' hops). Still open:
slew on one scan_en net (6 pins at FF, 0.3497 ns), utilization 55.81%, and the rtl check,
which reads 2,432 registers behind the gate as different while gatesim passes 22 of 22. Its
sdc, constrained and exceptions checks pass, and clocks fails on one clock pin's slew
(u_reset_sync.stage1, 78.9 ps at TT). The layout and deck checks, power, ir and `make signoff`
from a clean checkout were not run on f8.

Run f9 (`runs/f9_closure.rst`) rebuilt f8 from an empty build of a fresh checkout; every
figure to detailed routing repeated f8's. The rtl check was traced on its databases stage by
stage: it passes through global placement and fails from the stitching of the scan chains
on, where it no longer pairs the sequence's state machine, recoded one-hot by synthesis, with
the RTL's. The ECO stage now splits the far loads of nets that no threshold swap mends and
routes them again, which took the two scan_en nets of f8's slew misses and gave the reset
synchronizer's first stage a clock buffer of its own: sign-off s13 (`make signoff` on f9)
passes every electrical item and every setup and hold item, but the buffer made that stage the
latest register, so the own skew check reads 88.4 ps (limit 80). Run f10 (commit 15f6f75)
takes both fixes to the cause, synthesis that keeps the state encodings and the synchronizer's
first stage moved beside its second before the tree, and was built to global route only: the
rtl check passes on its tree and global-route databases, and one late leaf of the decode core
gives 112.7 ps of skew at global route. Experiment t11 held the tree builder's register
clusters to 30 um on f10's placement: 54.9 ps at global route, setup +1.1 ps and hold met after
repair. That setting is committed; the next run routes and signs off f10's commit with it.

Run f11 (`runs/f11_closure.rst`) routed and signed off that commit from an empty build. The
rtl check passes every item, the own skew check reads 62.4 ps, and the ECO stage now gives a
register clock pin that is alone on its net a clock buffer half way along its wire (the engine
gate's enable register read 78.6 ps at TT before it). Sign-off s14 and the release run s15
passed every item of every check and failed only on the rtl check's stale pending row.
Utilization is 55.46%: the clock gate clones and leaf delay stages that hold the skew take
1,291.6 um2 and are the larger part of what the tree and repairs add; the record breaks the
area down by stage.

CI (`.ci/run`, which runs `make ci`) passed on fresh clones of commit a5c0d75 in 1,256 s,
of commit 71a0462 (synthesis with -nofsm) in 1,242 s and of commit be40eb4 in 1,291 s, with HOME empty and THREADS=4, and of commit 4629878 in 1,183 s with HOME empty at the Makefile's THREADS=8, and of commit 7c87c70 (the repaired RTL with the twelve-run bench) in 1,479 s with HOME empty beside a layout run, where mutants kept the same three survivors: the bench, coverage and mutant checks of the sign-off, the flow to
global placement, the early constraint check on the placed database and the floorplan check
(13 of 13).

## Release 1.1, not yet declared

Release 1.1 carries the repaired RTL and the flow that recovers the area that kept release 1.0
over the utilization limit, in the clock tree and the repair stages. It is not declared: no
run of it has yet passed `make signoff` from a clean checkout.

The RTL of release 1.0 (ca993f0) has five faults that release 1.1 mends (commits ea0c409 and
62a1968). Each has a bench test that fails on ca993f0 and passes on the repaired RTL:

- A register-port reset dropped the request wherever the handshake stood, and the next access
  could take the cut access's late answer (at `clk` 1,882 ps and slower a read returned the
  previous read's word) or have its command words taken for the cut access (a TABLE_HI write
  written twice at 8 and 12 ns). The port now drains after every reset: it raises a second
  level, flush, once the request has fallen, and sends nothing new until the core reports
  that it sees neither the request nor an answer. Test: the `cuts` run, which also holds the
  first access after the reset to the bound in the interface description.
- A core reset cleared the answer of an access carried out just before it, so the access was
  carried out again after the reset, and a TABLE_HI request wrote the shift table in every
  reset cycle. The core now carries out nothing while its reset is high and keeps an answer
  through the reset while its request is up. Test: the `cuts` run (TABLE_HI, ALLOW and reads
  with `rst_n` falling 3 to 11 cycles into the access).
- The table preparation could write the shift table in the first cycle of a core reset. The
  table's enable is now gated by the reset. Test: the shift-table probe that `make bench`
  builds into the bench.
- `pwr_busy` was a decode of three state bits, which can glitch low. It now comes from a
  register. Test: `make check-pwr-outputs`, one of the own checks, on the synthesized netlist.
- A tick in the cycle that takes a descriptor was not counted in T. Test: the `slack` run,
  whose strobes carry one tick more where a tick lands at the take.

The bench has twelve runs. Most set `clk` to 941 ps, and two repeat the descriptor, core
reset, register-port reset, register, tick and rate-change tests with `clk` at the one- and
two-group rates (3,764 and 1,882 ps), the first also the short-stream test of design review
NF-5; in the rate-change test `clk` follows `pwr_target` as a power controller would set it.
No run stops `clk` while a descriptor is pending, which the integration notes forbid, and no
run uses an idle rate slower than 3,764 ps (`runs/bench_slow_rates.rst`). A review of the
repaired port found no functional fault and three errors in the documents, now corrected
(design review RP-1 to RP-3).

Run f12 met utilization but missed setup by 3.9 ps at SS, and sign-off s18's timing reports
on it read hold 7.2 ps short at FF in shift mode on the hop from `scan_in[2]` to its chain's
first flop (s18 was stopped before its verdict). Run f13, `make signoff THREADS=8` in a clean
clone of commit 4629878 with an empty build, repeated t13's tree and global route (54.95% at
global route, no overflow) and routed with 0 violations, but its ECO stage's route stopped:
first on a pin without an access point (DRT-1231), then, once the apply routed past it, with
93 markers that 60 router iterations did not clear. Experiment e6 routed the markers' nets
again on f13's written ECO database: 0 markers, 54.95% utilization and 74.6 ps skew on its
final database, but setup -0.3 ps at SS, since the clock tree nets routed again moved the
arrivals. The ECO stage now ends with a second pass of threshold swaps only on the extracted
result (commit a2f35cb); on e6's database (experiment e8) it took setup at SS to +5.2 ps with
hold +5.2 ps at FF, and shift mode to hold +12.3 ps at FF, on the flow's extraction.

Run f14 (`runs/f14_eco_stages.rst`) rebuilt the flow from an empty build of a clean clone and
repeated f13 to detailed routing figure for figure. Its ECO apply, with the marker rounds
inside the apply session, ended twice on the same 93 markers, so the rounds now run in a stage
of their own on the written database (`5_eco_clean`, commit 6a7e48f), as in e6. f14's ECO
stages were then run again with that split on its routed database: 0 markers after
`5_eco_clean`, setup +5.2 ps at SS and hold +5.2 ps at FF after the swaps pass, 54.95%
utilization and 74.6 ps skew on its final database, and sign-off's timing reports read the
same slacks in both modes (that sign-off run had only some checks: slack 36 of 36, electrical 13 of 13, power 4 of 4,
placement 4 of 4, clocks 16 of 16 and ir 2 of 2 passed; routing had not ended). Every own check passed on it. f14 has release 1.0's RTL; `runs/f13_release_candidate.rst` and
`runs/f12_tree_area.rst` have the earlier runs.

Run r15 (`runs/r15_repaired_rtl.rst`) is the release candidate: `make signoff THREADS=8` in a
clean clone of c815065 (the repaired RTL and the flow as it now stands) with an empty build.
It reached global route without overflow, with setup -4.0 ps at SS after the global-route
repair and hold met, routed with 0 violations in 5,169 s, and its ECO stages took setup at
SS from -38.9 to +6.9 ps and hold at FF from -2.8 to +3.8 ps on the flow's extraction, with 0
markers. On its final database 13 pins of one net read 320.2 to 324.1 ps of slew at FF
against the 320 ps limit: the ECO had kept that net off its splits for the 26.2 ps of setup
slack at its loads. Commit 35a599f splits such a net whatever its slack; r15 ran without it.
r15's sign-off ended SIGNOFF FAIL with 25 checks passed and two failed: electrical on those 13 pins (0.3241 ns against 0.32), and
rtl, which reads 2,455 of 20,607 registers' next states as different from the RTL, beginning
with the sequence's state register, while gatesim (24 of 24) and equiv (6 of 6) pass; its
cause is not traced yet. Slack (36 of 36), clocks, routing, ir, drc, lvs, crossings, bench,
coverage, gatesim and mutants pass on it. Still missing before release 1.1 is declared: the rtl check traced and mended,
`make signoff` from a clean checkout ending with SIGNOFF PASS and every own check passing,
the release run on the same build with runs/signoff.csv recorded from it, `make views` with
check-lef and compare-liberty, and the new figures in `doc/integration.rst`.

What changed from 1.0:
- The delay stages that balance the leaves are shared: the stages that every leaf below a
  tree cell needs go once ahead of that cell (1,833 stages instead of 6,265).
- The scan chains visit their leaves in the order of the tree, so that a shift hop mostly
  stays below one tree cell (2,724 hold buffers at global route instead of 3,877).
- The tree builder places no dummy loads (51.2 um2 in f11).
- The ECO stage reads slacks in ps (it had scaled them by 1e12, so its 20 and 30 ps keeps held
  only the sign), may slow a hold path's launching register, and splits a setup endpoint that
  no swap mends off its net.
- `make area` breaks the cell area down by class for each stage, and the idle power check
  also gives the clock network's power.
- A launching register that the ECO makes faster, whose hold is short only on scan hops, gets
  a delay cell on each such scan input (commit 5220f05; in f13 ``read_done`` of APP bank 3
  was one of five).
- The hops from the scan input ports get 40 ps of hold margin at global route (4629878).
- The ECO's route routes again the nets of a pin without an access point (44d1313), ends
  after ten iterations, and a stage of its own (`5_eco_clean`) routes the nets that its
  markers name again on the written database (6caee29, 6a7e48f).
- A second ECO pass of threshold swaps only (`5_eco_swaps`) chooses on the extraction of the
  first pass's routed result; the final stage reads its database (a2f35cb).
- `make own-skew-ff` gives the clock arrivals at FF, for the hand-off notes.
- The tree stage moves a clock sink off a point that another sink holds, since the tree
  builder left two such sinks without a clock net on the repaired RTL's placement, and stops
  if the builder leaves any clock pin without a net (fb68555).
- The own checks include `check-pwr-outputs`, and the bench builds with the shift-table probe
  under `make bench` (sign-off's bench reaches nothing inside the design, so it runs without).

| Figure | Limit | f11 (release 1.0) | f12 | State of f12 | f14 (6a7e48f from the ECO's apply, not signed off) |
|---|---|---|---|---|---|
| Utilization, final database (own check) | at most 55% | 55.46% (18,920.1 um2) | 54.95% (18,450.0 um2) | met | 54.95% (18,450.9 um2), final database; passes |
| Clock cells | | 2,597 gates 833.0 um2, 6,265 stages 458.6 um2, 561 buffers 104.9 um2, 137 dummy loads 51.2 um2 | 2,597 gates 833.0 um2, 1,833 stages 135.1 um2, 560 buffers 104.6 um2 | | the same as f12 |
| Hold buffers | | 3,877, 395.6 um2 | 2,724, 278.0 um2 | | 2,728, 278.3 um2 |
| Skew, SS, extracted (own check) | at most 80 ps | 62.4 ps | 74.6 ps | met | 74.6 ps; passes |
| Insertion, SS, extracted | below 509 to 572 ps wanted | 509.3 to 571.8 ps | 500.3 to 574.9 ps | about the same | 500.3 to 574.9 ps; FF 288.5 to 352.0 ps (`make own-skew-ff`) |
| Setup at SS after the ECO, flow's extraction | at least 0 | +7.4 ps | -3.9 ps (TNS -5.4 ps) | open | +5.2 ps; sign-off's report +5.2 ps |
| Hold after the ECO, flow's extraction | at least 0 | +4.3 ps FF | +14.9 ps SS, +5.1 ps FF | met | +14.6 ps SS, +5.2 ps FF; sign-off's reports the same, shift +5.3 ps FF |
| Standard-cell power, TT, extracted, bench workload (own check) | | 69.114 mW at full load, 1.814 mW idle (2.6%) | 61.045 mW at full load, 1.287 mW idle (2.1%) | met (idle at most 15%) | 61.052 mW at full load, 1.288 mW idle (2.1%); passes |
| Clock network power (gates, buffers and stages with their clock nets) | | 24.174 mW at full load (35.0%), 1.258 mW idle, 9,424 cells | 16.667 mW at full load (27.3%), 0.818 mW idle, 4,991 cells | | 16.672 mW at full load (27.3%), 0.818 mW idle, 4,991 cells |
| SLVT share | at most 32% | 5.01% | 5.00% | met | 5.02% |
| Routing | clean | 0 markers | 0 markers after the route and the ECO's reroute | met | 0 after the route; 93 after the ECO's apply, 0 after 5_eco_clean |

The f11 column is from f11's final database (sign-off s14 and the own checks); f12's comes
from its final database at commit 6b788bd (own checks and the flow's extraction); f14's from
its final database (own checks, the flow's extraction and sign-off's timing reports of a run
with some checks only, `runs/f14_eco_stages.rst`). The setup
miss is traced in the record: ``read_done`` of APP bank 3 launches both a setup-critical path
and a scan hop short of hold, and the ECO now keeps it slow for the hop. A delay cell on that
scan input alone, as a load split, is what commit 5220f05 adds, and f13's ECO used it.

f12 rebuilds from a clean checkout of 6b788bd with `make signoff`. Commit 5220f05 changes the
ECO stage once more (a scan input of its own delay cell where a fast register's hop is short
of hold), which f13 applied. f12's tree, repair
and global route ran at 4 threads, detailed routing and the ECO's reroute at 12 and the ECO's
choice at 7, so a run at another thread count may differ in detail.

## Release 1.0

Release 1.0 is the hand-off of run f11's final database (flow commit cbccf56, records from
commit 5d043a0 on). Sign-off passes on it (s16 and the release run s17, both SIGNOFF PASS); the project's own
utilization check stays open at 55.46% (limit 55%),
with its cause and three attempts (f6, x1, x2) in `signoff/pending` and the runs' records. Closed on f11:
setup and hold at every corner in both modes, electrical slew, clock pin slew, clock skew,
crossings and constraints, RTL against the final netlist, routing, DRC, LVS, static drop,
idle power, scan and reset. The first release run on f11 (s15) ended SIGNOFF FAIL only on the
rtl check's stale pending row; with the row removed, s17 gave SIGNOFF PASS.

Release 1.0 rebuilds from commit c41e278. A clean clone of that commit with an empty `build/`
repeated every figure of f11 with:

    git checkout c41e278
    make signoff THREADS=8        # the flow alone takes about 3 h 12 min; detailed routing needs about 41 GB
    make views check-lef compare-liberty THREADS=4

The views land in `build/views`; `doc/integration.rst` gives their figures and the limits of
the Liberty models.

## Building

The flow needs the tools installed on this machine: Yosys (with read_slang), OpenROAD and
OpenSTA, Verilator, Icarus Verilog, KLayout, the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`, Python 3 with the `py3gpp` package for the model, and the sign-off command
`signoff`, which judges every result. Only a run of `signoff` that prints SIGNOFF PASS counts
as signed off.

| Command | What it does |
|---|---|
| `.ci/run` | the test command: installs the Python packages and runs `make ci` |
| `make vectors` | runs the model and writes the bench vectors under `build/vectors` |
| `make bench` | builds and runs every bench run locally |
| `make regress` | decodes both graphs at all 51 lifting sizes and four group settings against the model |
| `make synth` | synthesis to `build/synth/ldpc_engine.synth.v` |
| `make place-global` | floorplan, power grid, scan flops and global placement |
| `make place`, `make cts`, `make route`, `make final` | the remaining stages, one database each under `build/pnr` |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make check-pwr-outputs` | every `pwr_` pin of the synthesized netlist comes from one register, gated at most by the core reset; `make check-pwr-outputs-fail` shows it rejecting a planted decode |
| `make area` | cell area by class (registers, logic, clock gates, delay stages, tree buffers, hold, repair, port and ECO buffers) for each stage's database, against the utilization limit; `make area-fails` shows it refusing bad inputs |
| `make signoff` | rebuilds everything, writes the model's vectors (PYTHON must have py3gpp) and runs the full sign-off and the project's own checks |
| `make views` | the hand-off views under `build/views`: GDS, LEF abstract, Liberty at SS and FF (one session per corner), netlist, SPEF, SDC and pin order |

`build/` is a scratch folder and is never committed.

## Documents

- `doc/spec.rst`: the specification, with arithmetic, schedule, memories, the freeze, clocks and
  the cycle model
- `doc/interface.rst`: ports, registers, streams, descriptors and resets
- `doc/floorplan.rst`: outline, macro and pin placement, power grid and clock plan
- `doc/design_review.rst`: the review of the plan and its outcome
- `doc/integration.rst`: notes for the modem top
- `runs/`: the table of runs and a record of each run that decided something
